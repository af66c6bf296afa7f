// Scan shift, capture and unload through every chain of the chip's netlist

module scan_shift_tb;

  localparam int      CHAINS  = 3;
  localparam int      MARGIN  = 16;
  localparam realtime PERIOD  = 40ns;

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

  scan_chain_taps taps ();

  int length [CHAINS];
  int report [CHAINS];
  bit end_inverted [CHAINS];
  int longest;
  int errors;

  bit   [2:0] sent [$];
  logic [2:0] seen [$];

  function automatic bit inverted_at(int chain, int position);
    case (chain)
      0: return taps.INVERTED_0[position];
      1: return taps.INVERTED_1[position];
      default: return taps.INVERTED_2[position];
    endcase
  endfunction

  function automatic logic tap(int chain, int position, int which);
    case ({chain[1:0], which[1:0]})
      4'b00_00: return taps.q_0[position];
      4'b00_01: return taps.d_0[position];
      4'b00_10: return taps.clock_0[position];
      4'b01_00: return taps.q_1[position];
      4'b01_01: return taps.d_1[position];
      4'b01_10: return taps.clock_1[position];
      4'b10_00: return taps.q_2[position];
      4'b10_01: return taps.d_2[position];
      default: return taps.clock_2[position];
    endcase
  endfunction

  task automatic complain(string text);
    errors++;
    if (errors <= 20) $error("%s", text);
  endtask

  // One shift clock on all three clocks in phase. scan_out is read before the rising edge, so it shows the
  // state that the previous edge left.
  task automatic cycle(input bit [2:0] data);
    #(PERIOD / 4);
    scan_in = data;
    seen.push_back(scan_out);
    sent.push_back(data);
    #(PERIOD / 4);
    clk = 1'b1;
    hst_clk = 1'b1;
    ring_clk = 1'b1;
    #(PERIOD / 2);
    clk = 1'b0;
    hst_clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  task automatic shift_level(bit level, int cycles);
    repeat (cycles) cycle({CHAINS{level}});
  endtask

  // Chain length from the first one of the flush that comes out
  task automatic find_lengths(int start);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      found = -1;
      for (int k = start; k < seen.size(); k++) begin
        if (seen[k][chain] === (1'b1 ^ end_inverted[chain])) begin
          found = k - start;
          break;
        end
      end
      $display("chain %0d: %0d flops found by the flush, the layout's scan report gives %0d, the trace %0d", chain,
               found, report[chain], length[chain]);
      if (found != report[chain]) complain($sformatf("chain %0d is %0d long, not %0d", chain, found, report[chain]));
    end
  endtask

  // Every bit that left each chain against the bit sent a chain length before it
  task automatic check_stream(string phase, int from, int to);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = 0;
      for (int k = from + length[chain]; k < to; k++) begin
        if (seen[k][chain] !== (sent[k - length[chain]][chain] ^ end_inverted[chain])) begin
          wrong++;
          complain($sformatf("%s, chain %0d, cycle %0d: scan_out %b, sent %b", phase, chain, k - from,
                             seen[k][chain], sent[k - length[chain]][chain]));
        end
      end
      $display("chain %0d: %s, %0d bits out, %0d wrong", chain, phase, to - from - length[chain], wrong);
    end
  endtask

  // Accesses next to a change of BIST_EN, which the macros' datasheet forbids
  int          bist_rule_breaks;
  logic [31:0] last_bist_en;
  logic [31:0] last_enabled;

  initial bist_rule_breaks = 0;

  always @(posedge clk) begin
    for (int i = 0; i < taps.MACROS; i++) begin
      // Counting starts once the pin is known, since every macro's last sample is unknown at the first edge.
      if (last_bist_en[i] !== 1'bx && taps.macro_bist_en[i] !== last_bist_en[i] &&
          (last_enabled[i] !== 1'b0 || taps.macro_enabled[i] !== 1'b0))
        bist_rule_breaks++;
    end
    last_bist_en = taps.macro_bist_en;
    last_enabled = taps.macro_enabled;
  end

  // Macro selects and enables in shift
  // Every select and enable pin of every macro must stay low while scan_en is high: at each clock edge, where
  // the macro samples them, and between edges, where a toggle would draw power.
  localparam int PINS = 7;

  int   shift_edges;
  int   hold_active  [32][PINS];
  int   hold_toggles [32][PINS];
  logic scan_en_late;

  initial shift_edges = 0;

  // A_BIST_EN comes from a flop without reset, which takes its low input at the first clk edge in mode 01, so it
  // is judged from the second shift edge on.
  localparam int BIST_EN_PIN = 3;

  function automatic bit judged(int pin);
    return pin != BIST_EN_PIN || shift_edges > 1;
  endfunction

  // The pins fall as scan_en rises, which is not a toggle in shift.
  assign #(PERIOD / 8) scan_en_late = scan_en;

  always @(posedge clk) begin
    if (scan_en === 1'b1) begin
      shift_edges++;
      for (int macro = 0; macro < taps.MACROS; macro++) begin
        for (int pin = 0; pin < PINS; pin++) begin
          if (taps.macro_pins[macro][pin] !== 1'b0 && judged(pin)) hold_active[macro][pin]++;
        end
      end
    end
  end

  for (genvar macro = 0; macro < 32; macro++) begin : g_hold
    logic [PINS-1:0] last;

    always @(taps.macro_pins[macro]) begin
      if (scan_en === 1'b1 && scan_en_late === 1'b1) begin
        for (int pin = 0; pin < PINS; pin++) begin
          if (taps.macro_pins[macro][pin] !== last[pin] && judged(pin)) hold_toggles[macro][pin]++;
        end
      end
      last = taps.macro_pins[macro];
    end
  end

  task automatic check_hold();
    int active;
    int toggles;
    active = 0;
    toggles = 0;
    for (int macro = 0; macro < taps.MACROS; macro++) begin
      for (int pin = 0; pin < PINS; pin++) begin
        active += hold_active[macro][pin];
        toggles += hold_toggles[macro][pin];
        if (hold_active[macro][pin] != 0 || hold_toggles[macro][pin] != 0) begin
          complain($sformatf("shift hold: %s %s not low on %0d of %0d shift edges, %0d toggles in shift",
                             taps.macro_name(macro), taps.macro_pin_name(pin), hold_active[macro][pin], shift_edges,
                             hold_toggles[macro][pin]));
        end
      end
    end
    $display("note: shift hold, %0d macros with %0d selects and enables, %0d shift edges, %0d pins not low, %0d toggles",
             taps.MACROS, PINS, shift_edges, active, toggles);
  endtask

  // Capture read
  // One load writes a word into a coefficient RAM through the quantizer's port in its capture cycle. The next load,
  // shifted in with the word in place, reads it back: the macro reads in the first capture cycle and its read
  // capture register takes the word in the second, which the unload must show.
  localparam logic [8:0]  READ_ADDRESS = 9'h1a5;
  localparam logic [63:0] READ_WORD    = 64'hc3a5_0f96_5ae1_7b24;

  bit load_bits [CHAINS][];

  task automatic random_load(ref bit [31:0] seed [CHAINS]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      load_bits[chain] = new[longest];
      for (int position = 0; position < longest; position++) begin
        seed[chain] ^= seed[chain] << 13;
        seed[chain] ^= seed[chain] >> 17;
        seed[chain] ^= seed[chain] << 5;
        load_bits[chain][position] = seed[chain][0];
      end
    end
  endtask

  task automatic set_bit(int chain, int position, bit value);
    load_bits[chain][position] = value;
  endtask

  // Only the quantizer's port reaches the buffer, with the BIST enable register as given
  task automatic quantizer_access(bit write, logic [63:0] word, bit bist_enable);
    set_bit(taps.Q_WE_CHAIN[0], taps.Q_WE_POSITION[0], write);
    set_bit(taps.Q_RE_CHAIN[0], taps.Q_RE_POSITION[0], !write);
    set_bit(taps.Q_BANK_CHAIN[0], taps.Q_BANK_POSITION[0], 1'(taps.READ_BANK));
    for (int i = 0; i < 3; i++) set_bit(taps.Q_RAM_CHAIN[i], taps.Q_RAM_POSITION[i], 3'(taps.READ_NUMBER) >> i);
    for (int i = 0; i < 9; i++) set_bit(taps.Q_ADDR_CHAIN[i], taps.Q_ADDR_POSITION[i], READ_ADDRESS[i]);
    if (write) begin
      for (int i = 0; i < 64; i++) set_bit(taps.Q_WDATA_CHAIN[i], taps.Q_WDATA_POSITION[i], word[i]);
    end
    set_bit(taps.P1H_WE_CHAIN[0], taps.P1H_WE_POSITION[0], 1'b0);
    set_bit(taps.P1L_WE_CHAIN[0], taps.P1L_WE_POSITION[0], 1'b0);
    set_bit(taps.C_RE_CHAIN[0], taps.C_RE_POSITION[0], 1'b0);
    set_bit(taps.BIST_EN_CHAIN[0], taps.BIST_EN_POSITION[0], bist_enable);
  endtask

  task automatic shift_load(string phase);
    int wrong;
    for (int k = 0; k < longest; k++) begin
      bit [2:0] bits;
      int       position;
      position = longest - 1 - k;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = position < length[chain] ? load_bits[chain][position] ^ inverted_at(chain, position) : 1'b0;
      end
      cycle(bits);
    end
    #(PERIOD / 4);
    wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        if (tap(chain, position, 0) !== load_bits[chain][position]) wrong++;
      end
    end
    if (wrong != 0) complain($sformatf("%s: %0d flops do not hold their load", phase, wrong));
  endtask

  // Capture cycles on clk alone, then back to shift
  task automatic capture_clk(int edges);
    scan_en = 1'b0;
    repeat (edges) begin
      #(PERIOD / 4);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 4);
    end
    scan_en = 1'b1;
  endtask

  task automatic capture_read(ref bit [31:0] seed [CHAINS], input logic [63:0] expect_word, input bit bist_enable);
    logic [63:0] captured_word;
    logic [63:0] unloaded_word;
    int          unload_start;

    random_load(seed);
    quantizer_access(1'b1, expect_word, bist_enable);
    shift_load("capture read, write load");
    capture_clk(1);

    random_load(seed);
    quantizer_access(1'b0, '0, bist_enable);
    shift_load("capture read, read load");
    capture_clk(2);

    #(PERIOD / 4);
    for (int i = 0; i < 64; i++) captured_word[i] = tap(taps.DOUT_CHAIN[i], taps.DOUT_POSITION[i], 0);
    unload_start = seen.size();
    shift_level(1'b0, longest + MARGIN);
    for (int i = 0; i < 64; i++) begin
      int chain;
      int position;
      chain = taps.DOUT_CHAIN[i];
      position = taps.DOUT_POSITION[i];
      unloaded_word[i] = seen[unload_start + length[chain] - 1 - position][chain] ^ inverted_at(chain, position)
                         ^ end_inverted[chain];
    end
    $display("note: capture read, BIST enable register %b, %s word %0d, wrote %h, captured %h, unloaded %h",
             bist_enable, taps.READ_RAM, READ_ADDRESS, expect_word, captured_word, unloaded_word);
    if (unloaded_word !== expect_word) begin
      complain($sformatf("capture read: %s.dout unloaded %h, not %h", taps.READ_RAM, unloaded_word, expect_word));
    end
  endtask

  logic loaded   [CHAINS][$];
  logic data     [CHAINS][$];
  logic clocked  [CHAINS][$];
  logic captured [CHAINS][$];

  initial begin
    bit [31:0] seed [CHAINS];
    int        flush_start;
    int        unload_start;

    errors = 0;
    length = '{taps.LENGTH_0, taps.LENGTH_1, taps.LENGTH_2};
    report = '{taps.REPORT_0, taps.REPORT_1, taps.REPORT_2};
    end_inverted = '{taps.END_INVERTED_0, taps.END_INVERTED_1, taps.END_INVERTED_2};
    longest = 0;
    foreach (length[chain]) longest = length[chain] > longest ? length[chain] : longest;
    seed = '{32'h1357_9bdf, 32'h2468_ace1, 32'hdead_beef};

    fork
      begin
        #(PERIOD * (12 * longest + 1000));
        $fatal(1, "watchdog: the scan run did not end");
      end
    join_none

    // Scan mode, resets released at their pins
    test_mode   = 2'b01;
    scan_en     = 1'b1;
    rst_n       = 1'b1;
    hst_rst_n   = 1'b1;
    ring_rst_n  = 1'b1;
    clk         = 1'b0;
    hst_clk     = 1'b0;
    ring_clk    = 1'b0;
    scan_in     = '0;
    hst_data    = '0;
    hst_valid   = 1'b0;
    hst_sos     = 1'b0;
    code_credit = 1'b0;
    ring_ld     = 1'b0;
    ring_si     = 1'b0;

    // Flush: zeros, then runs of ones and zeros
    shift_level(1'b0, longest + MARGIN);
    flush_start = seen.size();
    shift_level(1'b1, longest + MARGIN);
    shift_level(1'b0, longest + MARGIN);
    find_lengths(flush_start);

    // A different pseudo-random pattern in each chain, long enough to come out whole and then fill the chain
    repeat (2 * (longest + MARGIN)) begin
      bit [2:0] bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seed[chain] ^= seed[chain] << 13;
        seed[chain] ^= seed[chain] >> 17;
        seed[chain] ^= seed[chain] << 5;
        bits[chain] = seed[chain][0];
      end
      cycle(bits);
    end
    check_stream("flush and pattern", flush_start, seen.size());

    // The loaded state, flop by flop
    #(PERIOD / 4);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = 0;
      for (int position = 0; position < length[chain]; position++) begin
        logic expect_bit;
        expect_bit = sent[sent.size() - 1 - position][chain] ^ inverted_at(chain, position);
        loaded[chain].push_back(tap(chain, position, 0));
        if (loaded[chain][position] !== expect_bit) begin
          wrong++;
          complain($sformatf("load, chain %0d, flop %0d holds %b, not %b", chain, position, loaded[chain][position],
                             expect_bit));
        end
      end
      $display("chain %0d: load, %0d flops hold their pattern bit, %0d wrong", chain, length[chain] - wrong, wrong);
    end

    // Capture: scan_en low, one edge on every clock, and each flop must take its D pin where its clock pulsed
    scan_en = 1'b0;
    #(PERIOD / 4);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) data[chain].push_back(tap(chain, position, 1));
    end
    clk = 1'b1;
    hst_clk = 1'b1;
    ring_clk = 1'b1;
    #(PERIOD / 4);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) clocked[chain].push_back(tap(chain, position, 2));
    end
    #(PERIOD / 4);
    clk = 1'b0;
    hst_clk = 1'b0;
    ring_clk = 1'b0;
    #(PERIOD / 8);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int pulsed;
      int changed;
      int unknown;
      int wrong;
      pulsed = 0;
      changed = 0;
      unknown = 0;
      wrong = 0;
      for (int position = 0; position < length[chain]; position++) begin
        logic expect_bit;
        captured[chain].push_back(tap(chain, position, 0));
        expect_bit = clocked[chain][position] === 1'b1 ? data[chain][position] : loaded[chain][position];
        if (clocked[chain][position] === 1'b1) pulsed++;
        if (clocked[chain][position] !== 1'b1 && clocked[chain][position] !== 1'b0) unknown++;
        if (captured[chain][position] !== loaded[chain][position]) changed++;
        if (captured[chain][position] !== expect_bit) begin
          wrong++;
          complain($sformatf("capture, chain %0d, flop %0d took %b, not %b", chain, position, captured[chain][position],
                             expect_bit));
        end
      end
      $display("chain %0d: capture, %0d flops clocked, %0d changed, %0d clocks unknown, %0d wrong", chain, pulsed,
               changed, unknown, wrong);
      if (changed == 0) complain($sformatf("chain %0d: the capture changed no flop", chain));
      if (unknown != 0) complain($sformatf("chain %0d: %0d flops saw an unknown clock", chain, unknown));
    end
    #(PERIOD / 8);
    scan_en = 1'b1;

    // Unload: the captured state leaves each chain last flop first
    unload_start = seen.size();
    shift_level(1'b0, longest + MARGIN);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int unknown;
      wrong = 0;
      unknown = 0;
      for (int k = 0; k < length[chain]; k++) begin
        int   position;
        logic expect_bit;
        position = length[chain] - 1 - k;
        expect_bit = captured[chain][position] ^ inverted_at(chain, position) ^ end_inverted[chain];
        if ($isunknown(expect_bit)) unknown++;
        if (seen[unload_start + k][chain] !== expect_bit) begin
          wrong++;
          complain($sformatf("unload, chain %0d, flop %0d: scan_out %b, captured %b", chain, position,
                             seen[unload_start + k][chain], expect_bit));
        end
      end
      $display("chain %0d: unload, %0d bits out, %0d unknown in the capture, %0d wrong", chain, length[chain],
               unknown, wrong);
    end
    check_stream("zeros after the unload", unload_start, seen.size());

    capture_read(seed, READ_WORD, 1'b0);
    // A pattern may load the BIST enable register with 1. The macros must then still see A_BIST_EN low and
    // serve the capture on their functional port, which release 1.2's layout does not.
    if (taps.BIST_EN_RULE_FAILS) capture_read(seed, ~READ_WORD, 1'b1);
    check_hold();

    $display("note: %0d macro clock edges broke the datasheet's BIST_EN rule", bist_rule_breaks);
    if (taps.BIST_EN_RULE_FAILS && bist_rule_breaks != 0)
      complain($sformatf("%0d macro clock edges with an access next to a change of A_BIST_EN", bist_rule_breaks));
    if (errors == 0) $display("SCAN SHIFT PASS");
    else $fatal(1, "SCAN SHIFT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
