// Library clock gate as a black box, which the miter replaces by flop enables
(* blackbox *)
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
endmodule
