// Overrun across an hst_rst_n that reaches the pixel FIFO's copy of the read pointer before the rest

module reset_skew_tb;

  logic [23:0] hst_data;
  logic        hst_clk;
  logic        hst_valid;
  logic        hst_sos;
  logic        hst_rst_n;
  logic        hst_credit;
  logic [7:0]  code_data;
  logic        code_inv;
  logic        code_clk;
  logic        code_valid;
  logic        code_eos;
  logic        code_credit;
  logic        ring_rst_n;
  logic        ring_clk;
  logic        ring_ld;
  logic        ring_si;
  logic        ring_so;
  logic [1:0]  test_mode;
  logic        scan_en;
  logic        clk;
  logic        rst_n;
  logic [2:0]  scan_in;
  logic [2:0]  scan_out;

  pherkad_jxr dut (
    .hst_data   (hst_data),
    .hst_clk    (hst_clk),
    .hst_valid  (hst_valid),
    .hst_sos    (hst_sos),
    .hst_rst_n  (hst_rst_n),
    .hst_credit (hst_credit),
    .code_data  (code_data),
    .code_inv   (code_inv),
    .code_clk   (code_clk),
    .code_valid (code_valid),
    .code_eos   (code_eos),
    .code_credit(code_credit),
    .ring_rst_n (ring_rst_n),
    .ring_clk   (ring_clk),
    .ring_ld    (ring_ld),
    .ring_si    (ring_si),
    .ring_so    (ring_so),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks at their functional periods

  initial begin
    clk = 1'b0;
    #1.3ns;
    forever #4.1665ns clk = ~clk;
  end

  initial begin
    hst_clk = 1'b0;
    #3.1ns;
    forever #5ns hst_clk = ~hst_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #41.7ns;
    forever #50ns ring_clk = ~ring_clk;
  end

  // Probes

  wire       overrun      = dut.u_core.overrun;
  wire       dropped_full = dut.u_core.u_hrx.dropped_full;
  wire       valid_q      = dut.u_core.u_hrx.valid_q;
  wire       fifo_wfull   = dut.u_core.pix_wfull;
  wire [4:0] wptr_bin     = dut.u_core.u_pix_fifo.wptr_bin;
  wire [4:0] rptr_bin     = dut.u_core.u_pix_fifo.rptr_bin;
  wire [4:0] rptr_wclk    = dut.u_core.u_pix_fifo.rptr_wclk;

  int errors;
  int edges;

  task automatic fail(string message);
    $error("reset-skew: %s", message);
    errors++;
  endtask

  // Host link

  task automatic wait_ready(string what);
    int cycles;
    cycles = 0;
    while (hst_credit !== 1'b1) begin
      @(posedge hst_clk);
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("%s: no hst_credit within 200 cycles", what));
        return;
      end
    end
    repeat (40) @(posedge hst_clk);
  endtask

  task automatic send_pixels(int count, bit first_of_strip);
    for (int i = 0; i < count; i++) begin
      @(posedge hst_clk);
      hst_valid <= 1'b1;
      hst_sos   <= first_of_strip && i == 0;
      hst_data  <= $urandom();
    end
    @(posedge hst_clk);
    hst_valid <= 1'b0;
    hst_sos   <= 1'b0;
  endtask

  // The core's reads are held off by a force on the FIFO's read enable, which is raised for a counted number
  // of clk edges.
  task automatic read_pixels(int count);
    @(negedge clk);
    force dut.u_core.u_pix_fifo.re = 1'b1;
    repeat (count) @(negedge clk);
    force dut.u_core.u_pix_fifo.re = 1'b0;
  endtask

  // Six words in the FIFO with the write side's read pointer copy at 10
  task automatic fill_to_six(string what);
    send_pixels(16, 1'b1);
    repeat (10) @(posedge hst_clk);
    read_pixels(10);
    repeat (10) @(posedge hst_clk);
    if (wptr_bin !== 5'd16 || rptr_bin !== 5'd10 || rptr_wclk !== 5'd10 || fifo_wfull !== 1'b0) begin
      fail($sformatf("%s: FIFO at wptr_bin %0d, rptr_bin %0d, rptr_wclk %0d, full %b, not 16, 10, 10, 0",
                     what, wptr_bin, rptr_bin, rptr_wclk, fifo_wfull));
    end
  endtask

  // A pixel in valid_q, then hst_rst_n 0.3 ns before the next hst_clk edge. With skew the reset reaches
  // rptr_wclk then, and valid_q and wptr_bin 0.5 ns later, after the edge.
  task automatic reset_under_pixel(bit skewed, string what);
    @(posedge hst_clk);
    hst_valid <= 1'b1;
    hst_sos   <= 1'b0;
    @(posedge hst_clk);
    hst_valid <= 1'b0;
    #9.7ns;
    if (skewed) begin
      force dut.u_core.u_pix_fifo.rptr_wclk = '0;
      #0.1ns;
      $display("reset-skew: %s: before the edge valid_q %b, wptr_bin %0d, rptr_wclk %0d, full %b, dropped_full %b",
               what, valid_q, wptr_bin, rptr_wclk, fifo_wfull, dropped_full);
      if (dropped_full !== 1'b1) fail($sformatf("%s: the full compare did not rise in the gap", what));
      #0.4ns;
    end
    hst_rst_n = 1'b0;
    #100ns;
    hst_rst_n = 1'b1;
    release dut.u_core.u_pix_fifo.rptr_wclk;
    repeat (3) @(posedge hst_clk);
    $display("reset-skew: %s: overrun %b after the reset", what, overrun);
    if (overrun !== 1'b0) fail($sformatf("%s: overrun set, although no pixel met a full FIFO", what));
  endtask

  // Sequence

  initial begin
    errors      = 0;
    rst_n       = 1'b0;
    hst_rst_n   = 1'b0;
    ring_rst_n  = 1'b0;
    test_mode   = 2'b00;
    scan_en     = 1'b0;
    scan_in     = 3'b000;
    hst_data    = 24'h0;
    hst_valid   = 1'b0;
    hst_sos     = 1'b0;
    code_credit = 1'b0;
    ring_ld     = 1'b0;
    ring_si     = 1'b0;
    force dut.u_core.u_pix_fifo.re = 1'b0;

    fork
      begin
        #200us;
        $error("reset-skew: watchdog");
        $finish;
      end
    join_none

    #500ns;
    ring_rst_n = 1'b1;
    #100ns;
    rst_n = 1'b1;
    #100ns;
    hst_rst_n = 1'b1;
    wait_ready("first release");

    // Every flop cleared at once, as a simulation without delays does
    fill_to_six("no skew");
    reset_under_pixel(1'b0, "no skew");
    wait_ready("after the reset without skew");

    // rptr_wclk cleared 0.5 ns before the rest
    fill_to_six("skew");
    reset_under_pixel(1'b1, "skew");
    wait_ready("after the skewed reset");

    // Control: after rst_n clears overrun, a pixel into a full FIFO sets it
    rst_n = 1'b0;
    hst_rst_n = 1'b0;
    #500ns;
    rst_n = 1'b1;
    #100ns;
    hst_rst_n = 1'b1;
    wait_ready("after rst_n");
    if (overrun !== 1'b0) fail("control: overrun not cleared by rst_n");
    fork
      send_pixels(17, 1'b1);
      begin
        @(posedge hst_clk iff dropped_full === 1'b1);
        edges = 0;
        while (overrun !== 1'b1 && edges < 10) begin
          @(posedge hst_clk);
          edges++;
        end
      end
    join
    repeat (5) @(posedge hst_clk);
    $display("reset-skew: control: overrun %b after a pixel sent into a full FIFO, set %0d hst_clk edges after %s",
             overrun, edges - 1, "the edge that dropped it");
    if (overrun !== 1'b1) fail("control: overrun not set by a pixel sent into a full FIFO");

    if (errors == 0) $display("RESET SKEW PASS");
    $finish;
  end

endmodule
