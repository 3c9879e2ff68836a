// Single-port SRAM wrapper around one fakeram_256x128 macro.
module trg_sram_256x128 (
  input  logic         clk,
  input  logic         ren,
  input  logic         wen,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ren | wen),
    .we_in   (wen),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // ONE ACCESS A CYCLE
  // Compared with === so that unknown enables before reset do not fail the check.
  read_write_apart: assert property (@(posedge clk) (ren && wen) !== 1'b1);

endmodule
