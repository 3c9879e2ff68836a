#!/usr/bin/env python3
"""Writes the placed DEFs of the spare-cell cases of the layout report. The route-stage cases (good_spares,
too_many_inverters, inverters_listed_miss, listed_miss_met) were then routed by route_case.tcl in the layout tool.
The lockup latch cases are placed only: --lockups 2 30 40 for lockup_far and lockup_listed_miss, and
--lockups 2 6 for lockups_near and lockup_miss_met. The memory clock cases, memory_late_wclk and
memory_late_wclk_old, are placed only, with --memory-buffers 6. Each of these lockup and memory cases also
takes --scan-control, so that release 1.3's test pins pass there. The test pin cases are placed only, with
--scan-control and --scan-enable-delay 14 for scan_enable_late and scan_enable_listed_miss, 11 for
scan_enable_setup_late and 10 for scan_enable_setup_met (release 1.4 adds the setup time), --select-delay 14 for
occ_select_late, --start-delay 120 for occ_start_late, --test-mode-delay 140 for test_mode_late, --scan-en-lost for
scan_en_missing, --scan-en-lost --no-scan-en-port for scan_en_no_port and --no-occ for occ_missing."""
import argparse

WIDTH = {"NAND2xp5": 216, "SDFHx1": 1350, "TIELOx1": 162, "INVx1": 162, "HB1xp67": 216, "DFFHQNx1": 1080,
         "BUFx4": 378, "DLLx1": 810, "TIEHIx1": 162, "HB4xp67": 378, "AND2x2": 324, "NOR2xp33": 216, "ICGx1": 972}
SITE, ROW_H, ROW_X, ROW_Y, ROWS, SITES = 54, 270, 1026, 1080, 40, 1100
DIE_X, DIE_Y = 62100, 13000
MEMORY, MEMORY_X, MEMORY_Y, MEMORY_H = "fakeregfile_64x64", 40000, 13500, 28000


def tracks(die_y):
    out = []
    def t(layer, xo, xp, yo, yp):
        out.append(f"TRACKS X {xo} DO {(DIE_X - xo) // xp + 1} STEP {xp} LAYER {layer} ;")
        out.append(f"TRACKS Y {yo} DO {(die_y - yo) // yp + 1} STEP {yp} LAYER {layer} ;")
    for layer in ("Pad", "M9", "M8"):
        t(layer, 116, 80, 116, 80)
    t("M7", 16, 64, 16, 64)
    t("M6", 12, 48, 16, 64)
    t("M5", 12, 48, 12, 48)
    t("M4", 9, 36, 12, 48)
    t("M3", 9, 36, 9, 36)
    out.append(f"TRACKS X 9 DO {(DIE_X - 9) // 36 + 1} STEP 36 LAYER M2 ;")
    for yo in (45, 81, 117, 153, 189, 225, 270):
        out.append(f"TRACKS Y {yo} DO {(die_y - yo) // 270 + 1} STEP 270 LAYER M2 ;")
    t("M1", 9, 36, 9, 36)
    return out


class Rows:
    def __init__(self):
        self.used = [[False] * SITES for _ in range(ROWS)]

    def place(self, cell, row, x_um):
        """First free run of sites at or right of x_um in the row."""
        width = WIDTH[cell] // SITE
        site = max(0, int((x_um * 1000 - ROW_X) // SITE))
        while any(self.used[row][site:site + width]):
            site += 1
        assert site + width <= SITES
        for index in range(site, site + width):
            self.used[row][index] = True
        return ROW_X + site * SITE, ROW_Y + row * ROW_H, "N" if row % 2 == 0 else "FS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fillers", type=int, default=480)
    parser.add_argument("--inverters", type=int, default=3)
    parser.add_argument("--far-register", action="store_true")
    parser.add_argument("--link-on-core", action="store_true", help="g02's link flop clocked by core_clk")
    parser.add_argument("--lockups", type=float, nargs="+", default=[],
                        help="a lockup latch at each of these distances in um to the right of the leaf buffer")
    parser.add_argument("--memory-buffers", type=int,
                        help="a register file above the rows, its wclk through this many clock buffers from core_clk")
    parser.add_argument("--scan-control", action="store_true",
                        help="scan_en, test_mode and scan_clk pins, scan flops, a clock gate and two OCCs")
    parser.add_argument("--scan-enable-delay", type=int, default=0, help="delay cells before the scan enables")
    parser.add_argument("--select-delay", type=int, default=0, help="delay cells before the core OCC's select")
    parser.add_argument("--start-delay", type=int, default=0, help="delay cells before the core OCC's start flop")
    parser.add_argument("--test-mode-delay", type=int, default=0,
                        help="delay cells on test_mode before the core OCC's start")
    parser.add_argument("--scan-en-lost", action="store_true", help="the scan enables tied high, off the scan_en net")
    parser.add_argument("--no-scan-en-port", action="store_true", help="with --scan-en-lost, no scan_en pin either")
    parser.add_argument("--no-occ", action="store_true", help="the OCCs left out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = Rows()
    components, nets = [], {}
    def add(name, cell, row, x_um):
        x, y, orient = rows.place(cell, row, x_um)
        components.append(f"    - {name} {cell}_ASAP7_75t_L + PLACED ( {x} {y} ) {orient} ;")
    def connect(net, inst, pin):
        nets.setdefault(net, []).append(f"( {inst} {pin} )")

    # two spare groups with their registers around them
    for group, x_um in (("g01", 8.0), ("g02", 24.0)):
        add(f"spare_{group}_tie", "TIELOx1", 10, x_um)
        add(f"spare_{group}_nand2_1", "NAND2xp5", 10, x_um + 1)
        add(f"spare_{group}_flop_core", "SDFHx1", 11, x_um)
        add(f"spare_{group}_flop_link", "SDFHx1", 9, x_um)
        low = f"spare_{group}_low"
        connect(low, f"spare_{group}_tie", "L")
        connect(low, f"spare_{group}_nand2_1", "A")
        connect(low, f"spare_{group}_nand2_1", "B")
        for domain in ("core", "link"):
            for pin in ("D", "SI", "SE"):
                connect(low, f"spare_{group}_flop_{domain}", pin)
        clock = "core_clk" if args.link_on_core and group == "g02" else "link_clk"
        connect("core_clk", f"spare_{group}_flop_core", "CLK")
        connect(clock, f"spare_{group}_flop_link", "CLK")
    for index in range(4):
        x_um = 5.0 + 6 * index
        add(f"reg_core_{index}", "DFFHQNx1", 14 + index, x_um)
        connect("core_clk", f"reg_core_{index}", "CLK")
        if index == 3 and args.far_register:
            x_um = 55.0
        add(f"reg_link_{index}", "DFFHQNx1", 6 - index, x_um)
        connect("link_clk", f"reg_link_{index}", "CLK")
    for index in range(2):
        add(f"hold{index}", "HB1xp67", 20, 10.0 + 8 * index)
    for index in range(args.inverters):
        add(f"inv_{index}", "INVx1", 22, 10.0 + 3 * index)

    # lockup latches on one leaf of core_clk, in the leaf buffer's row
    if args.lockups:
        add("clkbuf_leaf_0_core_clk", "BUFx4", 12, 10.0)
        connect("core_clk", "clkbuf_leaf_0_core_clk", "A")
        connect("clknet_leaf_0_core_clk", "clkbuf_leaf_0_core_clk", "Y")
    for index, distance in enumerate(args.lockups):
        add(f"scan_lockup_{index}_0", "DLLx1", 12, 10.0 + distance)
        connect("clknet_leaf_0_core_clk", f"scan_lockup_{index}_0", "CLK")
        connect("spare_g01_low", f"scan_lockup_{index}_0", "D")

    # register file with a late write clock
    die_y = DIE_Y
    if args.memory_buffers is not None:
        die_y = MEMORY_Y + MEMORY_H + 1500
        components.append(f"    - mem_0 {MEMORY} + PLACED ( {MEMORY_X} {MEMORY_Y} ) N ;")
        connect("core_clk", "mem_0", "rclk")
        source = "core_clk"
        for index in range(args.memory_buffers):
            add(f"clkbuf_mem_{index}", "BUFx4", 20, 32.0 + 3 * index)
            connect(source, f"clkbuf_mem_{index}", "A")
            source = f"clknet_mem_{index}"
            connect(source, f"clkbuf_mem_{index}", "Y")
        connect(source, "mem_0", "wclk")

    # the rest of the standard cells, unconnected
    for index in range(args.fillers):
        row = 24 + index % 16
        add(f"nand_{index}", "NAND2xp5", row, 1.5 + 1.35 * (index // 16))

    # scan control after the rest, so that the cells above keep their places
    pins = [("core_clk", 5388), ("link_clk", 3228)]
    if args.scan_control:
        def delay(source, name, count, row):
            for index in range(count):
                add(f"{name}_{index}", "HB4xp67", row + index // 100, 2.0 + 0.4 * (index % 100))
                connect(source, f"{name}_{index}", "A")
                source = f"{name}_net_{index}"
                connect(source, f"{name}_{index}", "Y")
            return source

        pins += [("scan_clk", 7000), ("test_mode", 7500)]
        if not args.no_scan_en_port:
            pins.append(("scan_en", 8000))
        add("scan_en_buffer", "BUFx4", 13, 30.0)
        if args.scan_en_lost:
            nets.setdefault("scan_en", [])
            add("scan_en_tie", "TIEHIx1", 13, 29.0)
            connect("scan_en_lost", "scan_en_tie", "H")
            connect("scan_en_lost", "scan_en_buffer", "A")
        else:
            connect("scan_en", "scan_en_buffer", "A")
        connect("scan_en_tree", "scan_en_buffer", "Y")

        enable = delay("scan_en_tree", "scan_enable_delay", args.scan_enable_delay, 14)
        for index in range(4):
            add(f"scan_flop_{index}", "SDFHx1", 15, 30.0 + 2 * index)
            connect("scan_clk", f"scan_flop_{index}", "CLK")
            connect(enable, f"scan_flop_{index}", "SE")
        add("clockgate_0", "ICGx1", 16, 30.0)
        connect("scan_clk", "clockgate_0", "CLK")
        connect(enable, "clockgate_0", "SE")

        if not args.no_occ:
            add("occ_select", "AND2x2", 17, 30.0)
            connect("scan_en_tree", "occ_select", "A")
            connect("test_mode", "occ_select", "B")
            connect("occ_select_net", "occ_select", "Y")
            add("test_mode_inverter", "INVx1", 17, 32.0)
            connect(delay("test_mode", "test_mode_delay", args.test_mode_delay, 18), "test_mode_inverter", "A")
            connect("test_mode_n", "test_mode_inverter", "Y")
            add("occ_start", "NOR2xp33", 17, 34.0)
            connect("scan_en_tree", "occ_start", "A")
            connect("test_mode_n", "occ_start", "B")
            connect("occ_start_net", "occ_start", "Y")
            meta = "u_test_ctl.u_occ_core.u_start_sync.meta"
            add(meta, "DFFHQNx1", 19, 30.0)
            connect("scan_clk", meta, "CLK")
            connect(delay("occ_start_net", "start_delay", args.start_delay, 20), meta, "D")
            for occ, select in (("core", delay("occ_select_net", "select_delay", args.select_delay, 22)),
                                ("link", "occ_select_net")):
                mux = f"u_test_ctl.u_occ_{occ}.u_mux"
                x_um = 36.0 if occ == "core" else 42.0
                add(f"{mux}.u_select_inv", "INVx1", 19, x_um)
                add(f"{mux}.u_leg0", "NAND2xp5", 19, x_um + 1)
                add(f"{mux}.u_leg1", "NAND2xp5", 19, x_um + 2)
                add(f"{mux}.u_out", "NAND2xp5", 19, x_um + 3)
                connect(select, f"{mux}.u_select_inv", "A")
                connect(select, f"{mux}.u_leg1", "B")
                connect(f"{occ}_select_n", f"{mux}.u_select_inv", "Y")
                connect(f"{occ}_select_n", f"{mux}.u_leg0", "B")
                connect("scan_clk", f"{mux}.u_leg0", "A")
                connect("scan_clk", f"{mux}.u_leg1", "A")
                connect(f"{occ}_leg0_n", f"{mux}.u_leg0", "Y")
                connect(f"{occ}_leg1_n", f"{mux}.u_leg1", "Y")
                connect(f"{occ}_leg0_n", f"{mux}.u_out", "A")
                connect(f"{occ}_leg1_n", f"{mux}.u_out", "B")
                connect(f"{occ}_clk_root", f"{mux}.u_out", "Y")

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tiny ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {DIE_X} {die_y} ) ;"]
    for row in range(ROWS):
        lines.append(f"ROW ROW_{row} asap7sc7p5t {ROW_X} {ROW_Y + row * ROW_H} {'N' if row % 2 == 0 else 'FS'} "
                     f"DO {SITES} BY 1 STEP {SITE} 0 ;")
    lines += tracks(die_y)
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, y in pins:
        lines += [f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL", "      + PORT",
                  "        + LAYER M4 ( -42 -12 ) ( 42 12 )", f"        + PLACED ( 42 {y} ) N ;"]
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    for name, ends in nets.items():
        port = "( PIN %s ) " % name if name in dict(pins) else ""
        lines.append(f"    - {name} {port}{' '.join(ends)} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
