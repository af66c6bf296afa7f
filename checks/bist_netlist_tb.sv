// Memory BIST and the test access controller on the chip's netlist, clean or with a fault that the SRAM model
// plants (+sram_fault)

module bist_netlist_tb;

  // March C- twice over 512 words, and the specification's limit for done
  localparam int          BIST_CYCLES      = 10240;
  localparam int          BIST_MOST_CYCLES = 11000;
  localparam realtime     RESET_LENGTH     = 400ns;
  localparam logic [15:0] STATUS_TAG       = 16'h4A58;
  localparam logic [63:0] DEFAULT_CONFIG   = 64'h0000_A000_6050_4030;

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

  // Functional periods, mutually asynchronous phases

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

  int     errors;
  longint clk_count;

  always @(posedge clk) clk_count++;

  task automatic complain(string text);
    errors++;
    $error("%s", text);
  endtask

  task automatic ring_cycle(input logic serial, input logic load, output logic sample);
    @(posedge ring_clk);
    #40ns;
    sample  = ring_so;
    ring_si = serial;
    ring_ld = load;
  endtask

  // Shift the default configuration in, load it, and read the status word that the load captured
  task automatic ring_status(output logic [63:0] status);
    logic sample;
    for (int i = 63; i >= 0; i--) ring_cycle(DEFAULT_CONFIG[i], 1'b0, sample);
    ring_cycle(1'b0, 1'b1, sample);
    for (int i = 63; i >= 0; i--) begin
      ring_cycle(1'b0, 1'b0, sample);
      status[i] = sample;
    end
  endtask

  initial begin
    bit          fault;
    longint      start;
    longint      cycles;
    longint      fail_cycle;
    logic [63:0] status;

    errors      = 0;
    clk_count   = 0;
    fault       = $test$plusargs("sram_fault=");
    test_mode   = 2'b00;
    scan_en     = 1'b0;
    scan_in     = '0;
    rst_n       = 1'b0;
    hst_rst_n   = 1'b0;
    ring_rst_n  = 1'b0;
    hst_data    = '0;
    hst_valid   = 1'b0;
    hst_sos     = 1'b0;
    code_credit = 1'b0;
    ring_ld     = 1'b0;
    ring_si     = 1'b0;

    fork
      begin
        #(RESET_LENGTH + 3 * BIST_MOST_CYCLES * 8.333ns + 100us);
        $fatal(1, "watchdog: the BIST run did not end");
      end
    join_none

    // BIST mode is chosen while rst_n is low, and the test starts when it is released
    #50ns;
    test_mode = 2'b10;
    #(RESET_LENGTH);
    ring_rst_n = 1'b1;
    hst_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    start = clk_count;

    fail_cycle = -1;
    while (scan_out[0] !== 1'b1) begin
      @(negedge clk);
      if (scan_out[1] === 1'b1 && fail_cycle < 0) fail_cycle = clk_count - start;
      if (clk_count - start > 2 * BIST_MOST_CYCLES) begin
        complain("done did not rise");
        break;
      end
    end
    cycles = clk_count - start;
    $display("bist: done %b after %0d clk cycles (March C- takes %0d, the limit is %0d), fail %b from cycle %0d, planted fault %0d",
             scan_out[0], cycles, BIST_CYCLES, BIST_MOST_CYCLES, scan_out[1], fail_cycle, fault);
    if (cycles < BIST_CYCLES || cycles > BIST_MOST_CYCLES) complain($sformatf("done after %0d cycles", cycles));
    repeat (4) @(negedge clk);
    if (scan_out[1] !== fault) complain($sformatf("fail is %b with %0s", scan_out[1], fault ? "a fault" : "no fault"));
    if (scan_out[2] !== 1'b0) complain($sformatf("scan_out[2] is %b in BIST", scan_out[2]));

    // The ring status mirrors done and fail, and both hold until reset
    ring_status(status);
    $display("bist: status word 0x%016h", status);
    if (status[63:48] !== STATUS_TAG) complain("the status word lacks its tag");
    if (status[33:32] !== {fault, 1'b1}) complain($sformatf("status bits 33:32 are %b", status[33:32]));
    if (scan_out !== {1'b0, fault, 1'b1}) complain($sformatf("scan_out is %b after the ring read", scan_out));

    // rst_n clears both, and functional mode holds scan_out low
    rst_n = 1'b0;
    #(RESET_LENGTH);
    test_mode = 2'b00;
    #10ns;
    if (scan_out !== 3'b000) complain($sformatf("scan_out is %b in reset", scan_out));
    rst_n = 1'b1;
    repeat (200) @(negedge clk);
    if (scan_out !== 3'b000) complain($sformatf("scan_out is %b in functional mode", scan_out));

    if (errors == 0) $display("BIST NETLIST PASS");
    else $fatal(1, "BIST NETLIST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
