module trg(core_clk, link_clk, apb_clk, scan_clk, core_rst_n, link_rst_n, apb_rst_n, test_mode,
    scan_en, scan_in, scan_out, s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tvalid, s_axis_tready,
    tx_data, tx_start, tx_end, tx_valid, tx_ready, rx_data, rx_valid, apb_psel,
    apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr, apb_irq);
  input core_clk;
  input link_clk;
  input apb_clk;
  input scan_clk;
  input core_rst_n;
  input link_rst_n;
  input apb_rst_n;
  input test_mode;
  input scan_en;
  input [31:0] scan_in;
  output [31:0] scan_out;
  input [255:0] s_axis_tdata;
  input [31:0] s_axis_tkeep;
  input s_axis_tlast;
  input s_axis_tvalid;
  output s_axis_tready;
  output [511:0] tx_data;
  output [15:0] tx_start;
  output [15:0] tx_end;
  output tx_valid;
  input tx_ready;
  input [63:0] rx_data;
  input rx_valid;
  input apb_psel;
  input apb_penable;
  input apb_pwrite;
  input [11:0] apb_paddr;
  input [31:0] apb_pwdata;
  output [31:0] apb_prdata;
  output apb_pready;
  output apb_pslverr;
  output apb_irq;
  wire _0001_;
  wire _0002_;
  wire _0003_;
  wire _0004_;
  wire _0005_;
  wire _0006_;
  wire _0007_;
  wire _0008_;
  wire _0009_;
  wire _0010_;
  wire _0011_;
  wire _0012_;
  wire _0013_;
  wire _0014_;
  wire _0015_;
  wire _0016_;
  wire _0017_;
  wire _0018_;
  wire _0019_;
  wire _0020_;
  wire _0021_;
  wire _0022_;
  wire _0023_;
  wire _0024_;
  wire _0025_;
  wire _0026_;
  wire _0027_;
  wire _0028_;
  wire _0029_;
  wire _0030_;
  wire _0031_;
  wire _0032_;
  wire _0033_;
  wire _0034_;
  wire _0035_;
  wire _0036_;
  wire _0037_;
  wire _0038_;
  wire _0039_;
  wire _0040_;
  wire _0041_;
  wire _0042_;
  wire _0043_;
  wire _0044_;
  wire _0045_;
  wire _0046_;
  wire _0047_;
  wire _0048_;
  wire _0049_;
  NAND2xp5_ASAP7_75t_SL \u_test_ctl.u_apb_mux.u_out  (
    .Y(_0021_),
    .A(_0019_),
    .B(_0020_)
  );
  NAND2xp5_ASAP7_75t_SL \u_test_ctl.u_apb_mux.u_leg1  (
    .Y(_0020_),
    .A(scan_clk),
    .B(test_mode)
  );
  NAND2xp5_ASAP7_75t_SL \u_test_ctl.u_apb_mux.u_leg0  (
    .Y(_0019_),
    .A(apb_clk),
    .B(_0018_)
  );
  INVx1_ASAP7_75t_SL \u_test_ctl.u_apb_mux.u_select_inv  (
    .Y(_0018_),
    .A(test_mode)
  );
  NAND2xp5_ASAP7_75t_SL \u_test_ctl.u_occ_link.u_mux.u_out  (
    .Y(_0026_),
    .A(_0024_),
    .B(_0025_)
  );
  NAND2xp5_ASAP7_75t_SL \u_test_ctl.u_occ_link.u_mux.u_leg1  (
    .Y(_0025_),
    .A(scan_clk),
    .B(_0022_)
  );
  NAND2xp5_ASAP7_75t_SL \u_test_ctl.u_occ_link.u_mux.u_leg0  (
    .Y(_0024_),
    .A(_0014_),
    .B(_0023_)
  );
  INVx1_ASAP7_75t_SL \u_test_ctl.u_occ_link.u_mux.u_select_inv  (
    .Y(_0023_),
    .A(_0022_)
  );
  ICGx1_ASAP7_75t_SL \u_test_ctl.u_occ_link.u_gate.u_icg  (
    .GCLK(_0014_),
    .CLK(link_clk),
    .ENA(_0016_),
    .SE(_0049_)
  );
  NAND2xp5_ASAP7_75t_SL \u_test_ctl.u_occ_core.u_mux.u_out  (
    .Y(_0048_),
    .A(_0046_),
    .B(_0047_)
  );
  NAND2xp5_ASAP7_75t_SL \u_test_ctl.u_occ_core.u_mux.u_leg1  (
    .Y(_0047_),
    .A(scan_clk),
    .B(_0022_)
  );
  NAND2xp5_ASAP7_75t_SL \u_test_ctl.u_occ_core.u_mux.u_leg0  (
    .Y(_0046_),
    .A(_0015_),
    .B(_0045_)
  );
  INVx1_ASAP7_75t_SL \u_test_ctl.u_occ_core.u_mux.u_select_inv  (
    .Y(_0045_),
    .A(_0022_)
  );
  ICGx1_ASAP7_75t_SL \u_test_ctl.u_occ_core.u_gate.u_icg  (
    .GCLK(_0015_),
    .CLK(core_clk),
    .ENA(_0017_),
    .SE(_0049_)
  );
  DFFHQNx1_ASAP7_75t_L \u_apb_regs.q$_DFF_P_  (
    .QN(_0001_),
    .CLK(_0021_),
    .D(apb_psel)
  );
  DFFHQNx1_ASAP7_75t_L \u_link_regs.q$_DFF_P_  (
    .QN(_0002_),
    .CLK(_0026_),
    .D(tx_ready)
  );
  DFFHQNx1_ASAP7_75t_L \u_test_ctl.u_occ_link.window$_SDFFE_PP0P_  (
    .QN(_0003_),
    .CLK(link_clk),
    .D(_0031_)
  );
  DFFHQNx1_ASAP7_75t_L \u_test_ctl.u_occ_link.u_start_sync.q$_SDFF_PP0_  (
    .QN(_0004_),
    .CLK(link_clk),
    .D(_0032_)
  );
  DFFHQNx1_ASAP7_75t_L \u_test_ctl.u_occ_link.done$_SDFFE_PP0P_  (
    .QN(_0005_),
    .CLK(link_clk),
    .D(_0034_)
  );
  DFFHQNx1_ASAP7_75t_L \u_test_ctl.u_occ_link.second_pulse$_SDFFE_PP0P_  (
    .QN(_0006_),
    .CLK(link_clk),
    .D(_0035_)
  );
  DFFHQNx1_ASAP7_75t_L \u_test_ctl.u_occ_link.u_start_sync.meta$_SDFF_PP0_  (
    .QN(_0007_),
    .CLK(link_clk),
    .D(_0036_)
  );
  DFFHQNx1_ASAP7_75t_L \u_test_ctl.u_occ_core.done$_SDFFE_PP0P_  (
    .QN(_0008_),
    .CLK(core_clk),
    .D(_0038_)
  );
  DFFHQNx1_ASAP7_75t_L \u_test_ctl.u_occ_core.u_start_sync.q$_SDFF_PP0_  (
    .QN(_0009_),
    .CLK(core_clk),
    .D(_0039_)
  );
  DFFHQNx1_ASAP7_75t_L \u_test_ctl.u_occ_core.second_pulse$_SDFFE_PP0P_  (
    .QN(_0010_),
    .CLK(core_clk),
    .D(_0040_)
  );
  DFFHQNx1_ASAP7_75t_L \u_test_ctl.u_occ_core.window$_SDFFE_PP0P_  (
    .QN(_0011_),
    .CLK(core_clk),
    .D(_0043_)
  );
  DFFHQNx1_ASAP7_75t_L \u_test_ctl.u_occ_core.u_start_sync.meta$_SDFF_PP0_  (
    .QN(_0012_),
    .CLK(core_clk),
    .D(_0044_)
  );
  DFFHQNx1_ASAP7_75t_L \u_core_regs.q$_DFF_P_  (
    .QN(_0013_),
    .CLK(_0048_),
    .D(s_axis_tvalid)
  );
  INVxp33_ASAP7_75t_L _0050_ (
    .Y(apb_pready),
    .A(_0001_)
  );
  INVxp33_ASAP7_75t_L _0051_ (
    .Y(tx_valid),
    .A(_0002_)
  );
  INVxp33_ASAP7_75t_L _0052_ (
    .Y(s_axis_tready),
    .A(_0013_)
  );
  NAND2xp33_ASAP7_75t_L _0053_ (
    .Y(_0016_),
    .A(_0003_),
    .B(test_mode)
  );
  NAND2xp33_ASAP7_75t_L _0054_ (
    .Y(_0017_),
    .A(_0011_),
    .B(test_mode)
  );
  AND2x2_ASAP7_75t_L _0055_ (
    .Y(_0022_),
    .A(test_mode),
    .B(scan_en)
  );
  INVxp33_ASAP7_75t_L _0056_ (
    .Y(_0027_),
    .A(_0006_)
  );
  OAI21xp33_ASAP7_75t_L _0057_ (
    .Y(_0028_),
    .A1(_0003_),
    .A2(_0006_),
    .B(_0005_)
  );
  INVxp33_ASAP7_75t_L _0058_ (
    .Y(_0029_),
    .A(test_mode)
  );
  OR2x2_ASAP7_75t_L _0059_ (
    .Y(_0030_),
    .A(_0004_),
    .B(_0029_)
  );
  O2A1O1Ixp33_ASAP7_75t_L _0060_ (
    .Y(_0031_),
    .A1(_0027_),
    .A2(_0003_),
    .B(_0028_),
    .C(_0030_)
  );
  NOR2xp33_ASAP7_75t_L _0061_ (
    .Y(_0032_),
    .A(_0007_),
    .B(_0029_)
  );
  INVxp33_ASAP7_75t_L _0062_ (
    .Y(_0033_),
    .A(_0028_)
  );
  NOR2xp33_ASAP7_75t_L _0063_ (
    .Y(_0034_),
    .A(_0033_),
    .B(_0030_)
  );
  AOI21xp33_ASAP7_75t_L _0064_ (
    .Y(_0035_),
    .A1(_0003_),
    .A2(_0006_),
    .B(_0030_)
  );
  NOR2xp33_ASAP7_75t_L _0065_ (
    .Y(_0036_),
    .A(_0008_),
    .B(_0029_)
  );
  OR2x2_ASAP7_75t_L _0066_ (
    .Y(_0037_),
    .A(_0012_),
    .B(_0029_)
  );
  O2A1O1Ixp33_ASAP7_75t_L _0067_ (
    .Y(_0038_),
    .A1(_0010_),
    .A2(_0011_),
    .B(_0008_),
    .C(_0037_)
  );
  NOR2xp33_ASAP7_75t_L _0068_ (
    .Y(_0039_),
    .A(_0012_),
    .B(_0029_)
  );
  AOI21xp33_ASAP7_75t_L _0069_ (
    .Y(_0040_),
    .A1(_0010_),
    .A2(_0011_),
    .B(_0037_)
  );
  INVxp33_ASAP7_75t_L _0070_ (
    .Y(_0041_),
    .A(_0008_)
  );
  INVxp33_ASAP7_75t_L _0071_ (
    .Y(_0042_),
    .A(_0010_)
  );
  AOI221xp5_ASAP7_75t_L _0072_ (
    .Y(_0043_),
    .A1(_0042_),
    .A2(_0017_),
    .B1(_0011_),
    .B2(_0041_),
    .C(_0037_)
  );
  NOR2xp33_ASAP7_75t_L _0073_ (
    .Y(_0044_),
    .A(_0029_),
    .B(scan_en)
  );
  TIELOx1_ASAP7_75t_L _0074_ (
    .L(_0049_)
  );
  assign scan_out = {32{_0049_}};
  assign tx_data = {512{_0049_}};
  assign tx_start = {16{_0049_}};
  assign tx_end = {16{_0049_}};
  assign apb_prdata = {32{_0049_}};
  assign apb_pslverr = _0049_;
  assign apb_irq = _0049_;
endmodule
