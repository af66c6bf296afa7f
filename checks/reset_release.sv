// Reset outputs of jxr_rst rise only on an edge of their own clock, with their pins already high
module reset_release (
  input logic       clk,
  input logic       hst_clk,
  input logic       ring_clk,
  input logic       rst_n,
  input logic       hst_rst_n,
  input logic       ring_rst_n,
  input logic [1:0] test_mode
);

  logic clk_rst_n;
  logic clk_flush;
  logic hst_rst_n_i;
  logic hst_rst_n_cnt;
  logic hst_pin_rst_n;
  logic ring_rst_n_i;
  logic ring_core_clear;

  jxr_rst u_rst (.*);

  // Modes under proof
  // Outside scan mode the release must wait for a clock edge, which is what the reset pins' dropped removal
  // checks rely on. In scan mode the pins reach the flops directly, so the control run there must fail.
  logic started = 1'b0;
  always @($global_clock) begin
    started <= 1'b1;
`ifdef SCAN_MODE
    assume (test_mode == 2'b01);
`else
    assume (test_mode != 2'b01);
`endif
    if (started) begin
      assume ($stable(test_mode));
      if ($rose(clk_rst_n)) assert ($rose(clk) && $past(rst_n));
      if ($rose(hst_rst_n_i)) assert ($rose(hst_clk) && $past(rst_n) && $past(hst_rst_n));
      if ($rose(hst_rst_n_cnt)) assert ($rose(hst_clk) && $past(rst_n));
      if ($rose(hst_pin_rst_n)) assert ($rose(hst_clk) && $past(hst_rst_n));
      if ($rose(ring_rst_n_i)) assert ($rose(ring_clk) && $past(ring_rst_n));
    end
  end

endmodule
