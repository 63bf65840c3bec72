`timescale 1ns / 1ps
// =============================================================================
// stim_tb.sv
// Self-checking top-level testbench of the stim block
// =============================================================================

module stim_tb;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] CONTROL           = 12'h000;
  localparam logic [11:0] STATUS            = 12'h004;
  localparam logic [11:0] FLAGS             = 12'h008;
  localparam logic [11:0] DROP_PERIOD       = 12'h00C;
  localparam logic [11:0] EDGES_PER_ROW     = 12'h010;
  localparam logic [11:0] PAGE_ROWS         = 12'h014;
  localparam logic [11:0] GAP_ROWS          = 12'h018;
  localparam logic [11:0] BAND_CONFIG       = 12'h01C;
  localparam logic [11:0] EXERCISE_INTERVAL = 12'h020;
  localparam logic [11:0] XT_THIS           = 12'h024;
  localparam logic [11:0] XT_LAST           = 12'h028;
  localparam logic [11:0] TABLE_ADDR        = 12'h030;
  localparam logic [11:0] TABLE_DATA        = 12'h034;
  localparam logic [11:0] DROP_COUNT        = 12'h040;
  localparam logic [11:0] PRINT_COUNT       = 12'h044;
  localparam logic [11:0] LATE_SKIP_COUNT   = 12'h048;
  localparam logic [11:0] DISCARD_COUNT     = 12'h04C;
  localparam logic [11:0] EDGE_PERIOD       = 12'h050;

  localparam int          REGISTER_COUNT    = 19;
  localparam logic [11:0] REGISTER_ADDRESS [REGISTER_COUNT] = '{
    CONTROL, STATUS, FLAGS, DROP_PERIOD, EDGES_PER_ROW, PAGE_ROWS, GAP_ROWS, BAND_CONFIG, EXERCISE_INTERVAL,
    XT_THIS, XT_LAST, TABLE_ADDR, TABLE_DATA, DROP_COUNT, PRINT_COUNT, LATE_SKIP_COUNT, DISCARD_COUNT,
    EDGE_PERIOD, 12'h02C};
  localparam logic [31:0] REGISTER_RESET [REGISTER_COUNT] = '{
    32'h0, 32'h0, 32'h0, 32'd264, 32'h0001_0000, 32'h0, 32'h0, 32'h0, 32'h0,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
    32'h0000_FFFF, 32'h0};

  localparam int          CONFIG_COUNT      = 9;
  localparam logic [11:0] CONFIG_ADDRESS [CONFIG_COUNT] = '{
    DROP_PERIOD, EDGES_PER_ROW, PAGE_ROWS, GAP_ROWS, BAND_CONFIG, EXERCISE_INTERVAL, XT_THIS, XT_LAST, TABLE_ADDR};
  localparam logic [31:0] CONFIG_MASK [CONFIG_COUNT] = '{
    32'h0000_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h000F_FFFF, 32'h0000_FFFF,
    32'h3F3F_3F3F, 32'h3F3F_3F3F, 32'h0000_07FF};

  localparam logic [11:0] READ_ONLY [6] = '{STATUS, DROP_COUNT, PRINT_COUNT, LATE_SKIP_COUNT, DISCARD_COUNT,
                                            EDGE_PERIOD};
  localparam logic [11:0] UNMAPPED  [6] = '{12'h02C, 12'h038, 12'h03C, 12'h054, 12'h100, 12'hFFC};

  localparam int          TABLE_WORDS       = 1536;
  localparam real         MIN_RESET_NS      = 160.0;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------

  real          period_ns   = 12.8;
  logic         clk         = 1'b0;
  logic         pclk        = 1'b0;
  logic         rst_n       = 1'b0;
  logic         presetn     = 1'b0;

  logic [63:0]  row_tdata   = '0;
  logic         row_tvalid  = 1'b0;
  logic         row_tlast   = 1'b0;
  logic [23:0]  row_tuser   = '0;
  logic         row_tready;

  logic [11:0]  apb_paddr   = '0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [31:0]  apb_pwdata  = '0;
  logic [3:0]   apb_pstrb   = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [127:0] rb_in       = '0;
  logic [127:0] rb_out;
  logic [127:0] pat_data;
  logic         pat_valid;
  logic         pat_last;
  logic         pat_ready   = 1'b1;
  logic         pat_strobe;

  logic         web_enc_a   = 1'b0;
  logic         web_enc_b   = 1'b0;
  logic         web_splice  = 1'b0;
  logic [7:0]   scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk edges fall at 7.3 ns plus multiples of 20 ns, never on a clk edge of the 12.8 ns grid
  initial begin
    #7.3;
    forever begin
      pclk = 1'b1;
      #20.0;
      pclk = 1'b0;
      #20.0;
    end
  end

  stim dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .row_tdata   (row_tdata),
    .row_tvalid  (row_tvalid),
    .row_tlast   (row_tlast),
    .row_tuser   (row_tuser),
    .row_tready  (row_tready),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .rb_in       (rb_in),
    .rb_out      (rb_out),
    .pat_data    (pat_data),
    .pat_valid   (pat_valid),
    .pat_last    (pat_last),
    .pat_ready   (pat_ready),
    .pat_strobe  (pat_strobe),
    .web_enc_a   (web_enc_a),
    .web_enc_b   (web_enc_b),
    .web_splice  (web_splice),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Cycle counters and error report
  // ---------------------------------------------------------------------------

  // Cycle t begins at rising edge t of clk. The bench drives inputs and samples outputs at the falling edge.
  longint cycle       = 0;
  int     pclk_count  = 0;
  int     errors      = 0;
  string  current     = "start";
  string  test        = "workload";
  string  cases       = "tests/cases";
  int     seed        = 1;

  int     beats_checked     = 0;
  int     strobes_checked   = 0;
  int     registers_checked = 0;
  int     accesses          = 0;
  int     refused           = 0;
  int     row_beats_taken   = 0;
  int     rows_checked      = 0;
  int     driver_beats      = 0;
  int     mid_period_resets = 0;
  int     scenario_rows     = 0;
  int     readback_checked  = 0;

  always @(posedge clk) cycle++;
  always @(posedge pclk) pclk_count++;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("MISMATCH [%s] at %0.1f ns: %s", current, $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Scenario and expected vectors
  // ---------------------------------------------------------------------------

  typedef struct {
    byte         kind;
    logic [11:0] address;
    logic [31:0] value;
  } setup_item_t;

  typedef struct {
    longint      cycle;
    byte         kind;
    logic [1:0]  value;
  } event_t;

  typedef struct {
    longint      cycle;
    logic [23:0] tag;
    int          beats;
    int          first;
  } row_offer_t;

  setup_item_t  setup_items [$];
  event_t       web_events [$];
  event_t       ready_events [$];
  longint       stop_cycles [$];
  row_offer_t   row_offers [$];
  logic [63:0]  row_words [$];
  longint       end_cycle;
  longint       first_drive;
  logic [31:0]  configured [logic [11:0]];

  longint       expected_strobe [$];
  byte          expected_fate [$];
  logic [127:0] expected_beat [$];
  int           expected_beat_period [$];
  int           expected_beat_group [$];
  longint       expected_beat_cycle [$];
  logic [11:0]  expected_register [$];
  logic [31:0]  expected_value [$];
  longint       expected_row_first [$];
  longint       expected_row_last [$];

  string        words [$];

  function automatic void split_words(string line);
    int first = -1;
    words.delete();
    for (int i = 0; i < line.len(); i++) begin
      byte character;
      bit  blank;
      character = line.getc(i);
      blank     = character == " " || character == "\t" || character == "\n" || character == "\r";
      if (character == "#") begin
        if (first >= 0)
          words.push_back(line.substr(first, i - 1));
        return;
      end
      if (blank && first >= 0) begin
        words.push_back(line.substr(first, i - 1));
        first = -1;
      end else if (!blank && first < 0) begin
        first = i;
      end
    end
    if (first >= 0)
      words.push_back(line.substr(first, line.len() - 1));
  endfunction

  function automatic logic [127:0] hex(string text);
    logic [127:0] value = '0;
    for (int i = 0; i < text.len(); i++) begin
      byte character;
      character = text.getc(i);
      value     = value << 4;
      if (character >= "0" && character <= "9")
        value[3:0] = 4'(character - "0");
      else if (character >= "a" && character <= "f")
        value[3:0] = 4'(character - "a" + 10);
      else if (character >= "A" && character <= "F")
        value[3:0] = 4'(character - "A" + 10);
      else
        fail($sformatf("bad hex number %s", text));
    end
    return value;
  endfunction

  function automatic longint decimal(string text);
    longint value    = 0;
    bit     negative = 0;
    for (int i = 0; i < text.len(); i++) begin
      byte character;
      character = text.getc(i);
      if (i == 0 && character == "-")
        negative = 1;
      else if (character >= "0" && character <= "9")
        value = value * 10 + longint'(character - "0");
      else
        fail($sformatf("bad decimal number %s", text));
    end
    return negative ? -value : value;
  endfunction

  task automatic load_scenario(string name);
    int     file;
    string  line;
    longint at;
    setup_items.delete();
    web_events.delete();
    ready_events.delete();
    stop_cycles.delete();
    row_offers.delete();
    row_words.delete();
    configured.delete();
    end_cycle   = -1;
    first_drive = 0;

    file = $fopen({cases, "/", name, ".scn"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/%s.scn", cases, name));
      return;
    end
    while ($fgets(line, file) > 0) begin
      split_words(line);
      if (words.size() == 0)
        continue;
      if (words[0] == "cfg" && words.size() == 3) begin
        setup_items.push_back('{"c", 12'(hex(words[1])), 32'(hex(words[2]))});
        configured[12'(hex(words[1]))] = 32'(hex(words[2]));
      end else if (words[0] == "tbl" && words.size() == 3) begin
        setup_items.push_back('{"t", 12'(hex(words[1])), 32'(hex(words[2]))});
      end else if (words[0] == "run") begin
        continue;
      end else if (words[0] == "end" && words.size() == 2) begin
        end_cycle = decimal(words[1]);
      end else if (words[0].getc(0) == "@" && words.size() >= 2) begin
        at = decimal(words[0].substr(1, words[0].len() - 1));
        if (words[1] == "enc") begin
          web_events.push_back('{at, "e", {words[2].getc(0) == "1", words[2].getc(1) == "1"}});
          if (at - 1 < first_drive)
            first_drive = at - 1;
        end else if (words[1] == "splice") begin
          web_events.push_back('{at, "s", {1'b0, words[2] == "1"}});
          if (at - 1 < first_drive)
            first_drive = at - 1;
        end else if (words[1] == "ready") begin
          ready_events.push_back('{at, "r", {1'b0, words[2] == "1"}});
          if (at < first_drive)
            first_drive = at;
        end else if (words[1] == "stop") begin
          stop_cycles.push_back(at);
        end else if (words[1] == "row" || words[1] == "badrow") begin
          int beats = words[1] == "row" ? 32 : int'(hex(words[4]));
          int skip  = words[1] == "row" ? 4 : 5;
          row_offers.push_back('{at, {8'(hex(words[2])), 16'(hex(words[3]))}, beats, row_words.size()});
          for (int beat = 0; beat < beats; beat++)
            row_words.push_back(skip + beat < words.size() ? 64'(hex(words[skip + beat])) : 64'h0);
          if (at < first_drive)
            first_drive = at;
        end else begin
          fail($sformatf("%s.scn: unknown timed line %s", name, line));
        end
      end else begin
        fail($sformatf("%s.scn: cannot parse %s", name, line));
      end
    end
    $fclose(file);
    if (end_cycle < 0)
      fail($sformatf("%s.scn has no end line", name));
  endtask

  task automatic load_expected(string name);
    int    file;
    string line;
    expected_strobe.delete();
    expected_fate.delete();
    expected_beat.delete();
    expected_beat_period.delete();
    expected_beat_group.delete();
    expected_beat_cycle.delete();
    expected_register.delete();
    expected_value.delete();
    expected_row_first.delete();
    expected_row_last.delete();

    file = $fopen({cases, "/", name, ".exp"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/%s.exp", cases, name));
      return;
    end
    while ($fgets(line, file) > 0) begin
      split_words(line);
      if (words.size() == 0)
        continue;
      if (words[0] == "drop" && words.size() >= 8) begin
        if (int'(hex(words[1])) != expected_strobe.size() + 1)
          fail($sformatf("%s.exp: drop %s out of order", name, words[1]));
        expected_strobe.push_back(decimal(words[2]));
        expected_fate.push_back(words[7].getc(0));
      end else if (words[0] == "beat" && words.size() == 5) begin
        expected_beat_cycle.push_back(decimal(words[4]));
        expected_beat_period.push_back(int'(hex(words[1])));
        expected_beat_group.push_back(int'(hex(words[2])));
        expected_beat.push_back(hex(words[3]));
      end else if (words[0] == "reg" && words.size() == 3) begin
        expected_register.push_back(12'(hex(words[1])));
        expected_value.push_back(32'(hex(words[2])));
      end else if (words[0] == "accept" && words.size() == 4) begin
        if (decimal(words[1]) != expected_row_first.size() + 1)
          fail($sformatf("%s.exp: accept %s out of order", name, words[1]));
        expected_row_first.push_back(decimal(words[2]));
        expected_row_last.push_back(decimal(words[3]));
      end else begin
        fail($sformatf("%s.exp: cannot parse %s", name, line));
      end
    end
    $fclose(file);
  endtask

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  // The master drives at the falling edge of pclk and takes the response in the cycle with apb_pready
  // high. Like a master on the same reset, it drops an access when presetn falls. Callers queue one
  // request at a time, so the transfer itself is written once.
  bit          apb_lock          = 0;
  int          apb_requested     = 0;
  int          apb_served        = 0;
  bit          apb_write         = 0;
  logic [11:0] apb_address       = '0;
  logic [31:0] apb_data          = '0;
  logic [3:0]  apb_strobe        = '0;
  int          apb_align         = 0;
  logic [31:0] apb_read_data     = '0;
  bit          apb_error         = 0;
  int          apb_waits         = 0;
  bit          apb_aborted       = 0;
  longint      apb_setup_cycle   = 0;
  longint      apb_done_cycle    = 0;
  int          apb_setup_count   = 0;

  initial begin : apb_master
    forever begin
      wait (apb_requested != apb_served);
      apb_read_data = '0;
      apb_error     = 0;
      apb_waits     = 0;
      apb_aborted   = 0;

      @(negedge pclk);
      while (!presetn || (apb_align > 0 && pclk_count < apb_align))
        @(negedge pclk);
      if (apb_align > 0 && pclk_count != apb_align)
        fail($sformatf("aligned access missed pclk edge %0d", apb_align));
      apb_setup_cycle = cycle;
      apb_setup_count = pclk_count;
      apb_paddr       = apb_address;
      apb_pwrite      = apb_write;
      apb_pwdata      = apb_write ? apb_data : $urandom;
      apb_pstrb       = apb_write ? apb_strobe : 4'($urandom);
      apb_psel        = 1'b1;
      apb_penable     = 1'b0;

      @(negedge pclk);
      apb_penable = presetn;
      forever begin
        #1;
        if (!presetn) begin
          apb_aborted = 1;
          break;
        end
        if (apb_pready) begin
          apb_read_data = apb_prdata;
          apb_error     = apb_pslverr;
          if (apb_pslverr && apb_prdata != 0)
            fail($sformatf("error response to %03h carries read data %08h", apb_address, apb_prdata));
          break;
        end
        @(negedge pclk);
        if (!presetn) begin
          apb_aborted = 1;
          break;
        end
        apb_waits++;
        if (apb_waits > 400) begin
          fail($sformatf("access to %03h never completed", apb_address));
          apb_aborted = 1;
          break;
        end
      end

      if (!apb_aborted)
        @(posedge pclk);
      apb_done_cycle = cycle;
      accesses++;
      if (apb_error)
        refused++;
      #1;
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_served++;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input int align,
                              output logic [31:0] read_data, output bit error, output int waits,
                              output bit aborted);
    while (apb_lock)
      @(negedge pclk);
    apb_lock    = 1;
    apb_write   = write;
    apb_address = address;
    apb_data    = data;
    apb_strobe  = strobe;
    apb_align   = align;
    apb_requested++;
    wait (apb_served == apb_requested);
    read_data   = apb_read_data;
    error       = apb_error;
    waits       = apb_waits;
    aborted     = apb_aborted;
    apb_lock    = 0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] read_data;
    bit          error;
    int          waits;
    bit          aborted;
    apb_transfer(1, address, data, 4'hF, 0, read_data, error, waits, aborted);
    if (!aborted && error != expect_error)
      fail($sformatf("write %08h to %03h: %s expected, got %s", data, address,
                     expect_error ? "error" : "okay", error ? "error" : "okay"));
  endtask

  task automatic reg_write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] read_data;
    bit          error;
    int          waits;
    bit          aborted;
    apb_transfer(1, address, data, strobe, 0, read_data, error, waits, aborted);
    if (error)
      fail($sformatf("write %08h strobe %h to %03h gave an error", data, strobe, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error);
    bit error;
    int waits;
    bit aborted;
    apb_transfer(0, address, '0, 4'h0, 0, data, error, waits, aborted);
    if (!aborted && error != expect_error)
      fail($sformatf("read of %03h: %s expected, got %s", address,
                     expect_error ? "error" : "okay", error ? "error" : "okay"));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data, 0);
    registers_checked++;
    if (data !== expected)
      fail($sformatf("%s: register %03h expected %08h, got %08h", what, address, expected, data));
  endtask

  task automatic wait_stopped(input int limit);
    logic [31:0] status;
    for (int poll = 0; poll < limit; poll++) begin
      reg_read(STATUS, status, 0);
      if (status[1:0] == 2'd0)
        return;
    end
    fail($sformatf("block not stopped after %0d status reads", limit));
  endtask

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------

  logic [31:0] table_shadow [TABLE_WORDS];
  bit          table_known  [TABLE_WORDS];
  logic [10:0] table_address = '0;

  initial begin
    for (int word = 0; word < TABLE_WORDS; word++) begin
      table_shadow[word] = '0;
      table_known[word]  = 0;
    end
  end

  task automatic table_write(input logic [10:0] address, input logic [31:0] value);
    if (table_address != address)
      reg_write(TABLE_ADDR, 32'(address), 0);
    reg_write(TABLE_DATA, value, 0);
    table_shadow[address] = value;
    table_known[address]  = 1;
    table_address         = address + 11'd1;
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus driver and output monitor
  // ---------------------------------------------------------------------------

  typedef enum int {IDLE, SCENARIO, RANDOM} drive_mode_t;

  drive_mode_t  mode              = IDLE;
  longint       base              = 0;
  bit           base_valid        = 0;
  bit           base_predicted    = 0;
  bit           awaiting_strobe   = 0;
  bit           scenario_active   = 0;
  longint       calibration_strobe = -1;
  bit           calibrating       = 0;

  int           web_next          = 0;
  int           ready_next        = 0;
  int           row_next          = 0;
  bit           row_active        = 0;
  bit           row_random        = 0;
  int           row_index         = 0;
  int           row_beat          = 0;
  int           row_beats         = 0;
  bit           row_taken         = 0;
  int           web_position      = 0;
  int           web_countdown     = 0;

  int           strobe_index      = 0;
  int           beat_index        = 0;
  longint       head_since        = 0;
  longint       period_first      = 0;
  longint       worst_first_beat  = 0;
  longint       worst_drop        = 0;
  longint       print_start_ns    = 0;
  longint       print_end_ns      = 0;

  logic [127:0] readback [4];
  int           readback_count    = 0;
  bit           previous_valid    = 0;
  bit           previous_ready    = 0;
  bit           previous_strobe   = 0;
  bit           previous_reset    = 0;
  logic [127:0] previous_data     = '0;
  bit           previous_last     = 0;

  initial begin
    for (int i = 0; i < 4; i++)
      readback[i] = '0;
  end

  function automatic logic [1:0] encoder_level(int position);
    case (position & 3)
      0:       return 2'b00;
      1:       return 2'b10;
      2:       return 2'b11;
      default: return 2'b01;
    endcase
  endfunction

  task automatic drive_row_beat();
    if (!row_active) begin
      row_tvalid = 1'b0;
      row_tlast  = 1'b0;
      return;
    end
    row_tvalid = 1'b1;
    row_tlast  = row_beat == row_beats - 1;
    if (row_random) begin
      row_tdata = {$urandom, $urandom};
      if (row_beat != 0)
        row_tuser = 24'($urandom);
    end else begin
      row_tdata = row_words[row_offers[row_index].first + row_beat];
      // row_tuser is sampled on beat 0 only, so the later beats carry noise
      row_tuser = row_beat == 0 ? row_offers[row_index].tag : 24'($urandom);
    end
  endtask

  always @(negedge clk) begin : driver
    longint relative;

    // cycle 0 of a scenario
    if (mode == SCENARIO && awaiting_strobe && pat_strobe && rst_n) begin
      if (base_predicted && cycle != base)
        fail($sformatf("calibrated start: first strobe in cycle %0d, predicted %0d", cycle, base));
      base            = cycle;
      base_valid      = 1;
      awaiting_strobe = 0;
      print_start_ns  = longint'($realtime);
    end
    if (calibrating && pat_strobe && calibration_strobe < 0)
      calibration_strobe = cycle;
    relative = cycle - base;

    // row stream
    if (!rst_n) begin
      row_active = 0;
      row_taken  = 0;
    end
    if (row_taken) begin
      row_taken = 0;
      row_beat++;
      if (row_beat == row_beats)
        row_active = 0;
    end
    if (!row_active && rst_n) begin
      if (mode == SCENARIO && base_valid && row_next < row_offers.size()
          && row_offers[row_next].cycle <= relative) begin
        if (row_offers[row_next].cycle < 0 && !base_predicted)
          fail($sformatf("row offer at cycle %0d needs a calibrated start", row_offers[row_next].cycle));
        row_active = 1;
        row_random = 0;
        row_index  = row_next;
        row_beats  = row_offers[row_next].beats;
        row_beat   = 0;
        row_next++;
      end else if (mode == RANDOM && $urandom_range(99) < 4) begin
        row_active = 1;
        row_random = 1;
        row_beats  = $urandom_range(99) < 10 ? $urandom_range(40, 1) : 32;
        row_beat   = 0;
        row_tuser  = {8'h00, 16'($urandom_range(20))};
      end
    end
    drive_row_beat();

    // web and pattern ready
    if (mode == SCENARIO && base_valid) begin
      while (web_next < web_events.size() && web_events[web_next].cycle - 1 <= relative) begin
        if (web_events[web_next].cycle - 1 < relative)
          fail($sformatf("web event at cycle %0d driven late in cycle %0d", web_events[web_next].cycle, relative));
        if (web_events[web_next].kind == "e")
          {web_enc_a, web_enc_b} = web_events[web_next].value;
        else
          web_splice = web_events[web_next].value[0];
        web_next++;
      end
      while (ready_next < ready_events.size() && ready_events[ready_next].cycle <= relative) begin
        if (ready_events[ready_next].cycle < relative)
          fail($sformatf("ready change at cycle %0d driven late in cycle %0d", ready_events[ready_next].cycle,
                         relative));
        pat_ready = ready_events[ready_next].value[0];
        ready_next++;
      end
    end else if (mode == RANDOM) begin
      pat_ready = $urandom_range(99) < 80;
      if (web_countdown == 0) begin
        web_position++;
        {web_enc_a, web_enc_b} = encoder_level(web_position);
        web_countdown = $urandom_range(130, 70);
      end else begin
        web_countdown--;
      end
    end else if (mode == IDLE) begin
      pat_ready = 1'b1;
    end

    // readback bus
    rb_in = {$urandom, $urandom, $urandom, $urandom};
    readback[cycle[1:0]] = rb_in;

    #1;
    monitor(cycle - base);
  end

  task automatic monitor(input longint relative);
    bit accepted = pat_valid && pat_ready;

    // readback two cycles after the sample
    if (readback_count >= 3) begin
      readback_checked++;
      if (rb_out !== readback[2'(cycle - 2)])
        fail($sformatf("rb_out %032h, expected %032h from two cycles before", rb_out, readback[2'(cycle - 2)]));
    end
    readback_count++;

    // outputs in reset, once the reset has reached every flop
    if (!rst_n && cycle >= 4 && (pat_valid !== 1'b0 || pat_strobe !== 1'b0 || row_tready !== 1'b0))
      fail($sformatf("in reset pat_valid %b pat_strobe %b row_tready %b", pat_valid, pat_strobe, row_tready));

    // pattern port rules
    if (rst_n && previous_reset) begin
      if (previous_valid && !previous_ready && (pat_valid !== 1'b1 || pat_data !== previous_data
                                                || pat_last !== previous_last))
        fail("stalled beat changed before it was accepted");
      if (pat_strobe && previous_strobe)
        fail("pat_strobe high for more than one cycle");
    end

    // scenario vectors
    if (mode == SCENARIO && scenario_active && base_valid && rst_n) begin
      if (pat_strobe) begin
        if (relative >= end_cycle) begin
          fail($sformatf("strobe in cycle %0d after the end", relative));
        end else if (strobe_index >= expected_strobe.size()) begin
          fail($sformatf("strobe in cycle %0d beyond the %0d expected", relative, expected_strobe.size()));
        end else begin
          strobes_checked++;
          if (expected_strobe[strobe_index] != relative)
            fail($sformatf("drop %0d: strobe expected in cycle %0d, got %0d", strobe_index + 1,
                           expected_strobe[strobe_index], relative));
        end
        strobe_index++;
      end
      if (pat_valid && (!previous_valid || previous_ready))
        head_since = relative;
      if (accepted) begin
        if (relative >= end_cycle) begin
          fail($sformatf("beat accepted in cycle %0d after the end", relative));
        end else if (beat_index >= expected_beat.size()) begin
          fail($sformatf("beat %0d in cycle %0d beyond the %0d expected", beat_index, relative,
                         expected_beat.size()));
        end else begin
          int     period = expected_beat_period[beat_index];
          int     group  = expected_beat_group[beat_index];
          beats_checked++;
          if (group != beat_index % 256)
            fail($sformatf("expected vectors list group %0d as beat %0d", group, beat_index));
          if (pat_data !== expected_beat[beat_index] || pat_last !== (group == 255))
            fail($sformatf("drop %0d group %0d in cycle %0d: expected %032h last %b, got %032h last %b",
                           period, group, relative, expected_beat[beat_index], group == 255, pat_data,
                           pat_last));
          if (relative != expected_beat_cycle[beat_index])
            fail($sformatf("drop %0d group %0d: accepted in cycle %0d, expected in %0d", period, group, relative,
                           expected_beat_cycle[beat_index]));
          if (group == 0) begin
            period_first = relative;
            if (period >= 1 && period <= expected_strobe.size()
                && head_since - expected_strobe[period - 1] > worst_first_beat)
              worst_first_beat = head_since - expected_strobe[period - 1];
          end
          if (group == 255) begin
            if (relative - period_first + 1 > worst_drop)
              worst_drop = relative - period_first + 1;
            print_end_ns = longint'($realtime);
          end
        end
        beat_index++;
      end
    end

    // The driver array counts beats from its last pat_last, and from the first beat after a reset
    if (!rst_n && previous_reset && driver_beats != 0)
      mid_period_resets++;
    if (!rst_n)
      driver_beats = 0;
    if (accepted && rst_n) begin
      if (pat_last !== (driver_beats == 255))
        fail($sformatf("pat_last %b on beat %0d of a pattern", pat_last, driver_beats));
      driver_beats = pat_last ? 0 : driver_beats + 1;
    end

    previous_valid  = pat_valid;
    previous_ready  = pat_ready;
    previous_strobe = pat_strobe;
    previous_data   = pat_data;
    previous_last   = pat_last;
    previous_reset  = rst_n;
    row_taken       = row_tvalid && row_tready && rst_n;
    if (row_taken) begin
      row_beats_taken++;
      if (mode == SCENARIO && scenario_active && !row_random)
        check_row_beat(relative);
    end
  endtask

  // First and last beat of every scenario row against the model's acceptance cycles
  task automatic check_row_beat(input longint relative);
    bit first = row_beat == 0;
    bit last  = row_beat == row_beats - 1;
    if (relative >= end_cycle || !(first || last))
      return;
    if (row_index >= expected_row_first.size()) begin
      if (last)
        fail($sformatf("row %0d completed in cycle %0d beyond the %0d expected", row_index + 1, relative,
                       expected_row_first.size()));
      return;
    end
    if (first && relative != expected_row_first[row_index])
      fail($sformatf("row %0d: first beat expected in cycle %0d, accepted in %0d", row_index + 1,
                     expected_row_first[row_index], relative));
    if (last) begin
      rows_checked++;
      scenario_rows++;
      if (relative != expected_row_last[row_index])
        fail($sformatf("row %0d: last beat expected in cycle %0d, accepted in %0d", row_index + 1,
                       expected_row_last[row_index], relative));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic reset_block();
    mode = IDLE;
    @(negedge clk);
    {web_enc_a, web_enc_b} = 2'b00;
    web_splice             = 1'b0;
    web_position           = 0;
    rst_n                  = 1'b0;
    presetn                = 1'b0;
    #(MIN_RESET_NS + 40.0);
    rst_n                  = 1'b1;
    presetn                = 1'b1;
    table_address          = '0;
    repeat (6)
      @(negedge pclk);
  endtask

  task automatic check_reset_values(input string what);
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      logic [31:0] data;
      if (REGISTER_ADDRESS[i] == TABLE_DATA)
        continue;
      reg_read(REGISTER_ADDRESS[i], data, REGISTER_ADDRESS[i] == 12'h02C);
      if (data !== REGISTER_RESET[i])
        fail($sformatf("%s: register %03h reads %08h, reset value %08h", what, REGISTER_ADDRESS[i], data,
                       REGISTER_RESET[i]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Scenario run
  // ---------------------------------------------------------------------------

  longint calibration_cycle   = 0;
  int     calibration_count   = 0;
  longint start_latency       = -1;

  function automatic int effective_drop_period();
    int value = configured.exists(DROP_PERIOD) ? int'(configured[DROP_PERIOD][15:0]) : 264;
    return value < 264 ? 264 : value;
  endfunction

  task automatic wait_relative(input longint target);
    while (!base_valid || cycle - base < target)
      @(negedge clk);
  endtask

  // The start latency through the APB crossing depends on the phase of pclk against clk. That phase repeats
  // every 320 ns (8 pclk, 25 clk cycles), so a start issued at the same phase has the latency measured here.
  task automatic calibrate();
    logic [31:0] read_data;
    bit          error;
    int          waits;
    bit          aborted;
    int          target;
    if (period_ns < 12.7999 || period_ns > 12.8001)
      fail($sformatf("calibrated start needs a 12.8 ns clk, got %f", period_ns));
    mode               = IDLE;
    calibration_strobe = -1;
    calibrating        = 1;
    target             = pclk_count + 3;
    target             = target + (8 - target % 8) % 8;
    apb_transfer(1, CONTROL, 32'h1, 4'hF, target, read_data, error, waits, aborted);
    if (error || aborted)
      fail("calibration start refused");
    calibration_cycle = apb_setup_cycle;
    calibration_count = apb_setup_count;
    for (int wait_cycles = 0; wait_cycles < 600 && calibration_strobe < 0; wait_cycles++)
      @(negedge clk);
    calibrating = 0;
    if (calibration_strobe < 0)
      fail("no strobe after the calibration start");
    start_latency = calibration_strobe - calibration_cycle;
    $display("start latency %0d cycles from the setup phase of the RUN write", start_latency);
    reg_write(CONTROL, 32'h0, 0);
    wait_stopped(200);
  endtask

  task automatic send_stops();
    foreach (stop_cycles[i]) begin
      int     period   = effective_drop_period();
      longint deadline = (stop_cycles[i] / period + 1) * period - 4;
      wait_relative(stop_cycles[i]);
      reg_write(CONTROL, 32'h0, 0);
      if (apb_done_cycle - base >= deadline)
        fail($sformatf("stop issued at cycle %0d completed in cycle %0d, after the plan cycle %0d",
                       stop_cycles[i], apb_done_cycle - base, deadline));
    end
  endtask

  task automatic run_scenario(input string name, input bit calibrated);
    current = name;
    $display("scenario %s", name);
    reset_block();
    load_scenario(name);
    load_expected(name);
    if (end_cycle < 0 || expected_strobe.size() == 0) begin
      fail($sformatf("scenario %s not run", name));
      return;
    end
    if (calibrated)
      calibrate();
    reg_write(FLAGS, 32'h1FF, 0);

    // set-up, skipping table words this run has already written with the same value
    foreach (setup_items[i]) begin
      logic [10:0] word = setup_items[i].address[10:0];
      if (setup_items[i].kind == "c") begin
        reg_write(setup_items[i].address, setup_items[i].value, 0);
        if (setup_items[i].address == TABLE_ADDR)
          table_address = setup_items[i].value[10:0];
      end else if (!table_known[word] || table_shadow[word] != setup_items[i].value) begin
        table_write(word, setup_items[i].value);
      end
    end

    web_next         = 0;
    ready_next       = 0;
    row_next         = 0;
    strobe_index     = 0;
    beat_index       = 0;
    scenario_rows    = 0;
    worst_first_beat = 0;
    worst_drop       = 0;
    base_valid       = 0;
    base_predicted   = 0;
    awaiting_strobe  = 1;
    scenario_active  = 1;

    if (calibrated) begin
      logic [31:0] read_data;
      bit          error;
      int          waits;
      bit          aborted;
      int          target = pclk_count + 3;
      target = target + (8 - target % 8) % 8;
      while (calibration_cycle + longint'(target - calibration_count) / 8 * 25 + start_latency + first_drive
             < cycle + 20)
        target += 8;
      base           = calibration_cycle + longint'(target - calibration_count) / 8 * 25 + start_latency;
      base_predicted = 1;
      base_valid     = 1;
      mode           = SCENARIO;
      apb_transfer(1, CONTROL, 32'h1, 4'hF, target, read_data, error, waits, aborted);
      if (error || aborted)
        fail("start refused");
    end else begin
      mode = SCENARIO;
      reg_write(CONTROL, 32'h1, 0);
    end
    for (int wait_cycles = 0; wait_cycles < 600 && awaiting_strobe; wait_cycles++)
      @(negedge clk);
    if (awaiting_strobe) begin
      fail("no strobe after the start");
      awaiting_strobe = 0;
      base_valid      = 1;
      base            = cycle;
    end

    fork
      send_stops();
      scenario_actions(name);
    join
    wait_relative(end_cycle);

    if (strobe_index != expected_strobe.size())
      fail($sformatf("%0d strobes before the end, %0d expected", strobe_index, expected_strobe.size()));
    if (beat_index != expected_beat.size())
      fail($sformatf("%0d beats before the end, %0d expected", beat_index, expected_beat.size()));
    if (scenario_rows != expected_row_first.size())
      fail($sformatf("%0d rows completed before the end, %0d expected", scenario_rows, expected_row_first.size()));
    wait_stopped(100);
    foreach (expected_register[i])
      reg_check(expected_register[i], expected_value[i], "end of scenario");
    scenario_active = 0;
    mode            = IDLE;
    scenario_after(name);
  endtask

  // ---------------------------------------------------------------------------
  // Writes while running and stopping
  // ---------------------------------------------------------------------------

  task automatic running_battery();
    logic [31:0] data;
    current = {current, " running writes"};
    foreach (CONFIG_ADDRESS[i])
      reg_write(CONFIG_ADDRESS[i], configured[CONFIG_ADDRESS[i]] ^ 32'h0000_5A5A, 1);
    reg_write(TABLE_DATA, 32'hDEAD_BEEF, 1);
    reg_read(TABLE_DATA, data, 1);
    foreach (READ_ONLY[i])
      reg_write(READ_ONLY[i], 32'hFFFF_FFFF, 1);
    foreach (UNMAPPED[i]) begin
      reg_write(UNMAPPED[i], 32'h1234_5678, 1);
      reg_read(UNMAPPED[i], data, 1);
    end
    reg_write(CONTROL, 32'h1, 0);
    reg_write(FLAGS, 32'h0, 0);
    foreach (CONFIG_ADDRESS[i])
      reg_check(CONFIG_ADDRESS[i], configured[CONFIG_ADDRESS[i]], "configuration after refused writes");
    reg_check(CONTROL, 32'h1, "RUN after a second RUN write");
    reg_read(STATUS, data, 0);
    if (data[1:0] != 2'd1)
      fail($sformatf("STATUS %08h while running", data));
  endtask

  task automatic stopping_battery();
    logic [31:0] status;
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          aborted;
    logic [31:0] value = 32'h0001_0203;
    reg_read(STATUS, status, 0);
    if (status[1:0] != 2'd2)
      fail($sformatf("STATUS %08h during the stop, stopping expected", status));
    reg_write(CONTROL, 32'h1, 1);
    reg_check(CONTROL, 32'h0, "RUN after a refused start while stopping");
    reg_write(DROP_PERIOD, 32'd300, 1);
    reg_write(TABLE_DATA, 32'h0BAD_F00D, 1);

    // the first configuration write after STATUS shows stopped is accepted
    for (int attempt = 0; attempt < 100; attempt++) begin
      bit was_stopped = status[1:0] == 2'd0;
      value = value + 32'h0101_0101;
      apb_transfer(1, XT_THIS, value & 32'h3F3F_3F3F, 4'hF, 0, data, error, waits, aborted);
      if (was_stopped && error)
        fail("configuration write refused after STATUS showed stopped");
      if (!error) begin
        reg_read(STATUS, status, 0);
        if (status[1:0] != 2'd0)
          fail($sformatf("configuration write accepted with STATUS %08h", status));
        reg_check(XT_THIS, value & 32'h3F3F_3F3F, "first configuration write after stopped");
        configured[XT_THIS] = value & 32'h3F3F_3F3F;
        return;
      end
      reg_read(STATUS, status, 0);
    end
    fail("configuration writes refused for 100 attempts after the stop");
  endtask

  // ---------------------------------------------------------------------------
  // APB reset during traffic
  // ---------------------------------------------------------------------------

  task automatic pulse_apb_reset(input string what);
    @(negedge clk);
    #($urandom_range(9000) / 1000.0);
    presetn = 1'b0;
    #(MIN_RESET_NS);
    presetn = 1'b1;
    refused_after_apb_reset(0, DROP_PERIOD, what);
    reg_check(DROP_PERIOD, configured[DROP_PERIOD], {what, ", settled"});
  endtask

  // An access set up in the first two pclk cycles after presetn rises completes with apb_pslverr
  task automatic refused_after_apb_reset(input bit write, input logic [11:0] address, input string what);
    int          released = pclk_count;
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          aborted;
    apb_transfer(write, address, 32'h14A, 4'hF, 0, data, error, waits, aborted);
    if (aborted || !error || apb_setup_count - released > 2)
      fail($sformatf("%s: aborted %b, error %b, set up %0d pclk cycles after presetn rose", what, aborted, error,
                     apb_setup_count - released));
  endtask

  task automatic scenario_actions(input string name);
    int period = effective_drop_period();
    if (name == "resets_traffic") begin
      wait_relative(300);
      pulse_apb_reset("presetn during traffic 1");
      wait_relative(900);
      pulse_apb_reset("presetn during traffic 2");
      wait_relative(1500);
      pulse_apb_reset("presetn during traffic 3");
      wait_relative(2100);
      pulse_apb_reset("presetn during traffic 4");
    end else if (name.substr(0, 6) == "writes_") begin
      wait_relative(300);
      running_battery();
      current = name;
      wait_relative(7 * period + 10);
      stopping_battery();
    end
  endtask

  task automatic scenario_after(input string name);
    if (name.substr(0, 6) == "writes_") begin
      logic [10:0] address = configured[TABLE_ADDR][10:0];
      reg_check(TABLE_ADDR, 32'(address), "TABLE_ADDR after refused table accesses");
      reg_check(TABLE_DATA, table_shadow[address], "table word after refused writes");
      table_address = address + 11'd1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tables through TABLE_ADDR and TABLE_DATA
  // ---------------------------------------------------------------------------

  task automatic table_test();
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          aborted;
    current = "tables";
    $display("tables");
    reset_block();
    load_scenario("late_credit");

    // every word, some through partial writes of a wrong value first
    foreach (setup_items[i]) begin
      logic [10:0] word;
      logic [31:0] value;
      logic [3:0]  strobe;
      if (setup_items[i].kind != "t")
        continue;
      word  = setup_items[i].address[10:0];
      value = setup_items[i].value;
      if (word[8:0] == 9'h000 || word[8:0] == 9'h1FF || $urandom_range(99) < 4) begin
        strobe = 4'($urandom_range(14, 1));
        table_write(word, ~value);
        reg_write(TABLE_ADDR, 32'(word), 0);
        reg_write_strobe(TABLE_DATA, value, strobe);
        reg_write(TABLE_ADDR, 32'(word), 0);
        reg_write_strobe(TABLE_DATA, value, ~strobe);
        table_address = word + 11'd1;
      end else begin
        table_write(word, value);
      end
      table_shadow[word] = value;
    end

    // read back all 1,536 words in one run
    reg_write(TABLE_ADDR, 32'h0, 0);
    for (int word = 0; word < TABLE_WORDS; word++) begin
      reg_read(TABLE_DATA, data, 0);
      if (data !== table_shadow[word])
        fail($sformatf("table word %03h reads %08h, written %08h", word, data, table_shadow[word]));
    end
    reg_check(TABLE_ADDR, 32'h600, "TABLE_ADDR after the last table word");

    // table 3 is refused and holds TABLE_ADDR
    reg_read(TABLE_DATA, data, 1);
    reg_write(TABLE_DATA, 32'h5555_AAAA, 1);
    reg_check(TABLE_ADDR, 32'h600, "TABLE_ADDR after refused table 3 accesses");
    reg_write(TABLE_ADDR, 32'hFFFF_FFFF, 0);
    reg_check(TABLE_ADDR, 32'h7FF, "TABLE_ADDR field width");
    reg_read(TABLE_DATA, data, 1);
    reg_check(TABLE_ADDR, 32'h7FF, "TABLE_ADDR after a refused read at 7ff");

    // last word of each table and the step into the next
    for (int table_number = 0; table_number < 3; table_number++) begin
      logic [10:0] last = 11'(512 * table_number + 511);
      reg_write(TABLE_ADDR, 32'(last), 0);
      reg_check(TABLE_DATA, table_shadow[last], "last word of a table");
      reg_check(TABLE_ADDR, 32'(last + 11'd1), "TABLE_ADDR after the last word of a table");
    end
    table_address = 11'h600;
  endtask

  // ---------------------------------------------------------------------------
  // Reset sequences
  // ---------------------------------------------------------------------------

  task automatic check_field_masks();
    logic [31:0] data;
    current = "field masks";
    foreach (CONFIG_ADDRESS[i]) begin
      reg_write(CONFIG_ADDRESS[i], 32'hFFFF_FFFF, 0);
      reg_check(CONFIG_ADDRESS[i], CONFIG_MASK[i], "all ones written");
      reg_write_strobe(CONFIG_ADDRESS[i], 32'h0000_0000, 4'b0101);
      reg_check(CONFIG_ADDRESS[i], CONFIG_MASK[i] & 32'hFF00_FF00, "bytes 0 and 2 cleared");
      reg_write(CONFIG_ADDRESS[i], REGISTER_RESET[i + 3], 0);
    end
    reg_write(CONTROL, 32'hFFFF_FFFE, 0);
    reg_check(CONTROL, 32'h0, "CONTROL with RUN clear");
    reg_write(FLAGS, 32'hFFFF_FFFF, 0);
    reg_check(FLAGS, 32'h0, "FLAGS after clearing");
    foreach (READ_ONLY[i])
      reg_write(READ_ONLY[i], 32'hFFFF_FFFF, 1);
    foreach (UNMAPPED[i]) begin
      reg_write(UNMAPPED[i], 32'hFFFF_FFFF, 1);
      reg_read(UNMAPPED[i], data, 1);
    end
    check_reset_values("after refused writes");
  endtask

  // A write of RUN = 1 meets rst_n alone in clk cycle `offset` of the transfer. The write may complete
  // either way but never runs twice, and the access right after the release is either refused or done.
  task automatic sweep_core_reset(input int offset);
    logic [31:0] data;
    bit          error;
    bit          first_error;
    int          waits;
    bit          aborted;
    current = $sformatf("rst_n alone in cycle %0d of a transfer", offset);
    fork
      apb_transfer(1, CONTROL, 32'h1, 4'hF, 0, data, error, waits, aborted);
      begin
        @(negedge pclk);
        repeat (offset)
          @(negedge clk);
        #1.3;
        rst_n = 1'b0;
        #(MIN_RESET_NS);
        rst_n = 1'b1;
        table_address = '0;
        apb_transfer(1, DROP_PERIOD, 32'h14A, 4'hF, 0, data, first_error, waits, aborted);
      end
    join
    repeat (12)
      @(negedge pclk);
    reg_check(DROP_PERIOD, first_error ? 32'd264 : 32'h14A, "access in the first pclk cycle after rst_n");
    reg_check(CONTROL, 32'h0, "RUN after rst_n");
    reg_read(STATUS, data, 0);
    if (data[1:0] != 2'd0)
      fail($sformatf("STATUS %08h after rst_n, stopped expected", data));
    reg_write(DROP_PERIOD, 32'd264, 0);
  endtask

  // A table write meets presetn alone. It is carried out once or not at all, and TABLE_ADDR shows which.
  task automatic sweep_apb_reset(input int offset);
    logic [31:0] data;
    logic [31:0] old_value = $urandom;
    logic [31:0] new_value = $urandom;
    logic [31:0] address_read;
    bit          error;
    bit          completed = 0;
    int          waits;
    bit          aborted;
    logic [10:0] address = 11'(11'h0C0 + offset);
    current = $sformatf("presetn alone in cycle %0d of a transfer", offset);
    table_write(address, old_value);
    reg_write(TABLE_ADDR, 32'(address), 0);
    fork
      begin
        apb_transfer(1, TABLE_DATA, new_value, 4'hF, 0, data, error, waits, aborted);
        completed = !aborted && !error;
      end
      begin
        @(negedge pclk);
        repeat (offset)
          @(negedge clk);
        #1.3;
        presetn = 1'b0;
        #(MIN_RESET_NS);
        presetn = 1'b1;
        refused_after_apb_reset(0, TABLE_ADDR, "first read after presetn");
      end
    join
    repeat (6)
      @(negedge pclk);
    reg_read(TABLE_ADDR, address_read, 0);
    if (address_read != 32'(address) && address_read != 32'(address + 11'd1))
      fail($sformatf("TABLE_ADDR %08h after presetn, %03h or %03h expected", address_read, address,
                     address + 11'd1));
    if (completed && address_read != 32'(address + 11'd1))
      fail("table write completed but TABLE_ADDR did not advance");
    reg_write(TABLE_ADDR, 32'(address), 0);
    reg_check(TABLE_DATA, address_read == 32'(address) ? old_value : new_value, "table word after presetn");
    table_shadow[address] = address_read == 32'(address) ? old_value : new_value;
    table_address         = address + 11'd1;
  endtask

  // A TABLE_DATA write meets rst_n `step` half clk cycles after its setup phase. A write that completes with
  // apb_pslverr leaves the word as it was, and one that completes without error is carried out.
  task automatic table_write_core_reset(input int step);
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] read_back;
    logic [31:0] expected;
    bit          error;
    int          waits;
    bit          aborted;
    logic [10:0] address = 11'd100;
    current = $sformatf("rst_n %0d half cycles into a table write", step);
    reg_write(TABLE_ADDR, 32'(address), 0);
    reg_read(TABLE_DATA, old_value, 0);

    // A completed write of the same word first, so that the sweep meets both states of the commit toggle
    reg_write(TABLE_ADDR, 32'(address), 0);
    reg_write(TABLE_DATA, old_value, 0);
    reg_write(TABLE_ADDR, 32'(address), 0);
    fork
      apb_transfer(1, TABLE_DATA, ~old_value, 4'hF, 0, data, error, waits, aborted);
      begin
        wait (apb_psel === 1'b1);
        #(step * period_ns / 2.0);
        rst_n = 1'b0;
        #(MIN_RESET_NS);
        rst_n = 1'b1;
      end
    join
    repeat (12)
      @(negedge pclk);
    reg_write(TABLE_ADDR, 32'(address), 0);
    reg_read(TABLE_DATA, read_back, 0);
    expected = error ? old_value : ~old_value;
    if (read_back !== expected)
      fail($sformatf("table write %s with rst_n %0d half cycles after setup: word %08h, %08h expected",
                     error ? "refused" : "completed", step, read_back, expected));
    table_shadow[address] = read_back;
    table_known[address]  = 1;
    table_address         = address + 11'd1;
  endtask

  task automatic sweep_both_resets(input int offset);
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          aborted;
    current = $sformatf("both resets in cycle %0d of a transfer", offset);
    fork
      apb_transfer(1, CONTROL, 32'h1, 4'hF, 0, data, error, waits, aborted);
      begin
        @(negedge pclk);
        repeat (offset)
          @(negedge clk);
        #1.3;
        rst_n   = 1'b0;
        presetn = 1'b0;
        #(MIN_RESET_NS);
        rst_n   = 1'b1;
        presetn = 1'b1;
        table_address = '0;
        refused_after_apb_reset(1, DROP_PERIOD, "first write after both resets");
      end
    join
    repeat (12)
      @(negedge pclk);
    reg_check(DROP_PERIOD, 32'd264, "refused write in the first pclk cycle after both resets");
    check_reset_values("after both resets");
  endtask

  task automatic core_in_reset();
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          aborted;
    current = "access while the core is in reset";
    @(negedge clk);
    rst_n = 1'b0;
    repeat (5)
      @(negedge pclk);
    apb_transfer(0, DROP_PERIOD, '0, 4'h0, 0, data, error, waits, aborted);
    if (!error || data != 0 || waits != 0)
      fail($sformatf("read in core reset: error %b data %08h wait states %0d", error, data, waits));
    apb_transfer(1, CONTROL, 32'h1, 4'hF, 0, data, error, waits, aborted);
    if (!error || waits != 0)
      fail($sformatf("write in core reset: error %b wait states %0d", error, waits));
    rst_n = 1'b1;
    table_address = '0;
    repeat (12)
      @(negedge pclk);
    check_reset_values("after an access in core reset");
  endtask

  task automatic random_trials(input int count);
    for (int trial = 0; trial < count; trial++) begin
      logic [31:0] data;
      logic [31:0] drops;
      bit          error;
      int          waits;
      bit          aborted;
      int          kind        = trial % 3;
      logic [31:0] drop_period = 32'($urandom_range(340, 264));
      current = $sformatf("random start, %s at minimum length, trial %0d",
                          kind == 0 ? "rst_n" : kind == 1 ? "presetn" : "both resets", trial);
      reg_write(DROP_PERIOD, drop_period, 0);
      reg_write(EDGES_PER_ROW, 32'($urandom_range(32'h0003_0000, 32'h0001_8000)), 0);
      reg_write(PAGE_ROWS, 32'($urandom_range(12, 3)), 0);
      reg_write(GAP_ROWS, 32'($urandom_range(2)), 0);
      reg_write(BAND_CONFIG, 32'h0002_0040, 0);
      reg_write(EXERCISE_INTERVAL, 32'($urandom_range(5)), 0);
      reg_write(XT_THIS, $urandom & 32'h3F3F_3F3F, 0);
      reg_write(XT_LAST, $urandom & 32'h3F3F_3F3F, 0);
      reg_write(CONTROL, 32'h1, 0);
      mode = RANDOM;
      repeat ($urandom_range(60, 12)) begin
        int pick = $urandom_range(REGISTER_COUNT - 2);
        if (REGISTER_ADDRESS[pick] != TABLE_DATA)
          reg_read(REGISTER_ADDRESS[pick], data, 0);
      end

      fork
        apb_transfer(0, DROP_COUNT, '0, 4'h0, 0, data, error, waits, aborted);
        begin
          #($urandom_range(300, 0) * 1.0);
          // the web is parked at 00 while the core is in reset, so the decoder restarts in step
          if (kind != 1) begin
            mode                   = IDLE;
            {web_enc_a, web_enc_b} = 2'b00;
            web_position           = 0;
            rst_n                  = 1'b0;
          end
          if (kind != 0)
            presetn = 1'b0;
          #(MIN_RESET_NS);
          rst_n   = 1'b1;
          presetn = 1'b1;
          if (kind != 1)
            table_address = '0;
          if (kind == 0) begin
            apb_transfer(0, STATUS, '0, 4'h0, 0, data, error, waits, aborted);
            if (aborted)
              fail("access after the reset dropped");
          end else begin
            refused_after_apb_reset(0, STATUS, "first read after a random reset");
          end
        end
      join
      repeat (12)
        @(negedge pclk);

      if (kind == 1) begin
        reg_check(DROP_PERIOD, drop_period, "configuration after presetn alone");
        reg_read(STATUS, data, 0);
        if (data[1:0] != 2'd1)
          fail($sformatf("STATUS %08h after presetn alone, running expected", data));
        reg_read(DROP_COUNT, drops, 0);
        repeat (2 * drop_period)
          @(negedge clk);
        reg_read(DROP_COUNT, data, 0);
        if (data <= drops)
          fail($sformatf("DROP_COUNT %0d then %0d after presetn alone", drops, data));
        mode = IDLE;
        reg_write(CONTROL, 32'h0, 0);
        wait_stopped(100);
      end else begin
        mode = IDLE;
        check_reset_values("after a reset from a random state");
      end
    end
  endtask

  task automatic reset_test();
    int duration;
    logic [31:0] data;
    current = "reset values";
    $display("reset sequences");
    check_reset_values("after power-on reset");
    check_field_masks();
    core_in_reset();

    current = "transfer length";
    reg_read(DROP_PERIOD, data, 0);
    duration = int'(apb_done_cycle - apb_setup_cycle);
    $display("an access takes %0d clk cycles", duration);
    for (int offset = 0; offset <= duration + 1; offset++) begin
      sweep_core_reset(offset);
      sweep_apb_reset(offset);
      sweep_both_resets(offset);
    end
    for (int step = 8; step < 32; step++)
      table_write_core_reset(step);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  initial begin : watchdog
    real limit_us = 6000.0;
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: run %s still busy at %0.1f ns in [%s]", test, $realtime, current);
    $finish;
  end

  initial begin : main
    string steps [$];
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases));
    void'($urandom(seed));
    $display("run %s, seed %0d, clk period %f ns", test, seed, period_ns);

    #(MIN_RESET_NS + 40.0);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (6)
      @(negedge pclk);

    case (test)
      "workload":   steps = '{"workload"};
      "boundaries": steps = '{"boundaries", "raster_clamp", "band_swap"};
      "speeds":     steps = '{"speed_slow", "speed_fast", "speed_step", "speed_queue"};
      "stalls":     steps = '{"stalls", "stall_ends", "stall_long", "offset_credit"};
      "encoder":    steps = '{"encoder_motion", "calibrated encoder_gap", "encoder_early"};
      "underrun":   steps = '{"underrun", "calibrated at_speed", "buffer_full", "row_deadline", "full_on_claim"};
      "drops":      steps = '{"catch_drops"};
      "tables":     steps = '{"table sequence", "late_credit"};
      "writes":     steps = '{"writes_waveform", "writes_trim_low", "writes_trim_high"};
      "resets":     steps = '{"reset sequence", "resets_traffic", "random resets", "resets_recovery"};
      "random":     steps = '{"random_a", "random_b"};
      "scenario": begin
        string name = "workload";
        void'($value$plusargs("scenario=%s", name));
        steps = '{name};
      end
      default:      fail($sformatf("unknown test %s", test));
    endcase

    foreach (steps[i]) begin
      if (steps[i] == "table sequence")
        table_test();
      else if (steps[i] == "reset sequence")
        reset_test();
      else if (steps[i] == "random resets")
        random_trials(6);
      else if (steps[i].substr(0, 10) == "calibrated ")
        run_scenario(steps[i].substr(11, steps[i].len() - 1), 1);
      else
        run_scenario(steps[i], 0);
    end

    if (test == "workload") begin
      $display("FIGURE drop_cycles %0d", worst_drop);
      $display("FIGURE first_beat_cycles %0d", worst_first_beat);
      $display("FIGURE print_start_ns %0d", print_start_ns);
      $display("FIGURE print_end_ns %0d", print_end_ns);
      if (worst_drop > 264)
        fail($sformatf("a drop period's beats took %0d cycles, limit 264", worst_drop));
      if (worst_first_beat > 9)
        fail($sformatf("first beat %0d cycles after the strobe, limit 9", worst_first_beat));
    end

    if (test == "resets" && mid_period_resets == 0)
      fail("no core reset met a part-sent pattern");

    $display("checked %0d beats, %0d strobes, %0d register values, %0d readback cycles, %0d rows",
             beats_checked, strobes_checked, registers_checked, readback_checked, rows_checked);
    $display("drove %0d row beats and %0d APB accesses, %0d of them refused", row_beats_taken, accesses, refused);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches in run %s", errors, test);
    end
    $finish;
  end

endmodule
