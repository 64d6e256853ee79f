// ===========================================================================
// rre_tb.sv : self-checking top-level testbench of Unzha-RRE
// ===========================================================================

`timescale 1ns / 1ps

module rre_tb;

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------

  localparam real RING_PERIOD_NS = 50.0;
  localparam real RING_OFFSET_NS = 13.7;
  localparam int  RING_SETTLE    = 6;
  localparam int  PASS_LIMIT     = 4200;
  localparam int  RECORD_PAIRS   = 2048;

  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_STATUS      = 7'h01;
  localparam logic [6:0] ADDR_EQ_MAIN     = 7'h04;
  localparam logic [6:0] ADDR_ERASE       = 7'h08;
  localparam logic [6:0] ADDR_TIMING      = 7'h09;
  localparam logic [6:0] ADDR_PHASE_INIT  = 7'h0A;
  localparam logic [6:0] ADDR_CANCEL_COEF = 7'h10;
  localparam logic [6:0] ADDR_EQ_COEF     = 7'h20;
  localparam logic [6:0] ADDR_T0          = 7'h27;
  localparam logic [6:0] ADDR_INTEGRAL    = 7'h28;

  // registers 0x00 to 0x0A
  localparam logic [15:0] RESET_VALUE [0:10] = '{
    16'h5252, 16'h0000, 16'h00A7, 16'h000C, 16'h0400, 16'h0040,
    16'h0020, 16'h0048, 16'h0004, 16'h0021, 16'h0000
  };
  localparam logic [15:0] FIELD_MASK [0:10] = '{
    16'hFFFF, 16'h1F1F, 16'h00F7, 16'h000F, 16'h0FFF, 16'h03FF,
    16'h03FF, 16'h00FF, 16'h0FFF, 16'h00FF, 16'hFFFF
  };

  // STATUS bits
  localparam logic [4:0] CFG_REFUSED    = 5'b00001;
  localparam logic [4:0] START_REFUSED  = 5'b00010;
  localparam logic [4:0] WINDOW_REFUSED = 5'b00100;
  localparam logic [4:0] CAP_REFUSED    = 5'b01000;
  localparam logic [4:0] CAP_LOST_FIRST = 5'b10000;

  // status frame bits
  localparam int FRAME_READ_VALID    = 16;
  localparam int FRAME_REFUSED_RESET = 17;
  localparam int FRAME_REFUSED_BUSY  = 18;
  localparam int FRAME_CORE_UP       = 19;
  localparam int FRAME_IN_PROGRESS   = 20;

  localparam int BANK_CASE = 0;
  localparam int BANK_FILL = 1;
  localparam int BANK_READ = 2;

  localparam int READY_HIGH       = 0;
  localparam int READY_LOW        = 1;
  localparam int READY_RANDOM     = 2;
  localparam int READY_AFTER_DONE = 3;

  localparam int PHASE_CAPTURE = 0;
  localparam int PHASE_RETRY   = 1;
  localparam int PHASE_DRAIN   = 2;

  localparam int RESET_CORE = 0;
  localparam int RESET_RING = 1;
  localparam int RESET_BOTH = 2;

  // -------------------------------------------------------------------------
  // Ports and design
  // -------------------------------------------------------------------------

  logic        core_clk         = 1'b0;
  logic        ring_clk         = 1'b0;
  logic        core_rst_n       = 1'b1;
  logic        ring_rst_n       = 1'b1;
  logic        cap_valid        = 1'b0;
  logic        cap_first        = 1'b0;
  logic [1:0]  cap_record       = 2'd0;
  logic [15:0] cap_data         = 16'h0000;
  logic        out_valid;
  logic        out_ready        = 1'b0;
  logic [31:0] out_data;
  logic        out_last;
  logic        seq_start        = 1'b0;
  logic [11:0] seq_window_first = 12'd0;
  logic [12:0] seq_window_len   = 13'd0;
  logic [1:0]  seq_passes       = 2'd0;
  logic        seq_busy;
  logic        seq_done;
  logic        ring_in          = 1'b0;
  logic        ring_shift       = 1'b0;
  logic        ring_capture     = 1'b0;
  logic        ring_update      = 1'b0;
  logic        ring_out;
  logic        scan_en          = 1'b0;
  logic        scan_mode        = 1'b0;
  logic [7:0]  scan_in          = 8'h00;
  logic [7:0]  scan_out;

  rre dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .cap_valid        (cap_valid),
    .cap_first        (cap_first),
    .cap_record       (cap_record),
    .cap_data         (cap_data),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_last         (out_last),
    .seq_start        (seq_start),
    .seq_window_first (seq_window_first),
    .seq_window_len   (seq_window_len),
    .seq_passes       (seq_passes),
    .seq_busy         (seq_busy),
    .seq_done         (seq_done),
    .ring_in          (ring_in),
    .ring_shift       (ring_shift),
    .ring_capture     (ring_capture),
    .ring_update      (ring_update),
    .ring_out         (ring_out),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  real     core_period_ns = 8.47;
  longint  cycle          = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.47;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(RING_OFFSET_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // -------------------------------------------------------------------------
  // Failure reporting
  // -------------------------------------------------------------------------

  int failures = 0;

  function automatic string pick(input bit condition, input string chosen, input string other);
    return condition ? chosen : other;
  endfunction

  function automatic void fail(input string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    $error("%s", message);
  endfunction

  // -------------------------------------------------------------------------
  // Case files
  // -------------------------------------------------------------------------

  string       case_dir = "tests/cases";
  logic [15:0] pair_bank [0:2][0:8191];
  logic [31:0] scratch [0:8191];

  string       case_name         = "";
  int          case_first        = 0;
  int          case_length       = 0;
  int          case_passes       = 0;
  int          config_count      = 0;
  logic [23:0] config_words [0:63];
  logic [31:0] expect_words [0:511];
  int          coef_count        = 0;
  logic [15:0] coef_words [0:20];

  // Returns the number of values read, or -1 for a missing file.
  function automatic int read_hex(input string path, input int limit);
    int          fd;
    int          count;
    string       line;
    logic [31:0] value;
    count = 0;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", value) == 1) begin
        if (count < limit)
          scratch[count] = value;
        count++;
      end
    end
    $fclose(fd);
    return count;
  endfunction

  task automatic load_records(input string name, input int bank);
    int count;
    count = read_hex({case_dir, "/", name, "/records.hex"}, 8192);
    if (count != 8192) begin
      fail($sformatf("case %s: records.hex gave %0d words, 8192 expected", name, count));
      return;
    end
    for (int i = 0; i < 8192; i++)
      pair_bank[bank][i] = scratch[i][15:0];
  endtask

  task automatic load_case(input string name, input bit with_records);
    int    count;
    string path;
    path = {case_dir, "/", name};
    case_name = name;

    if (with_records)
      load_records(name, BANK_CASE);

    // configuration writes
    count = read_hex({path, "/config.hex"}, 64);
    if (count < 0 || count > 64) begin
      fail($sformatf("case %s: config.hex missing or too long (%0d)", name, count));
      count = 0;
    end
    config_count = count;
    for (int i = 0; i < count; i++) begin
      config_words[i] = scratch[i][23:0];
      if (scratch[i][23] !== 1'b1)
        fail($sformatf("case %s: config.hex entry %0d is not a write", name, i));
    end

    // window
    count = read_hex({path, "/seq.hex"}, 3);
    if (count != 3) begin
      fail($sformatf("case %s: seq.hex gave %0d values, 3 expected", name, count));
      case_first  = 0;
      case_length = 8;
      case_passes = 0;
    end else begin
      case_first  = int'(scratch[0]);
      case_length = int'(scratch[1]);
      case_passes = int'(scratch[2]);
    end
    if (case_length < 1 || case_length > 4096 || case_first + case_length > 4096 || case_passes > 3)
      fail($sformatf("case %s: window %0d+%0d, passes %0d is not valid", name, case_first, case_length, case_passes));

    // expected stream
    count = read_hex({path, "/expect.hex"}, 512);
    if (count != (case_length + 7) / 8) begin
      fail($sformatf("case %s: expect.hex gave %0d words, %0d expected", name, count, (case_length + 7) / 8));
      count = 0;
    end
    for (int i = 0; i < count; i++)
      expect_words[i] = scratch[i];

    // coefficient readback
    count = read_hex({path, "/coef.hex"}, 21);
    if (count >= 0 && count != 21)
      fail($sformatf("case %s: coef.hex gave %0d values, 21 expected", name, count));
    coef_count = count == 21 ? 21 : 0;
    for (int i = 0; i < coef_count; i++)
      coef_words[i] = scratch[i][15:0];

    $display("CASE %s: window %0d+%0d, %0d passes, %0d configuration writes",
             name, case_first, case_length, case_passes + 1, config_count);
  endtask

  // Prints and returns the lines of info.txt that start with the key.
  task automatic print_info(input string name, input string key, output string found [$]);
    int    fd;
    string line;
    found.delete();
    fd = $fopen({case_dir, "/", name, "/info.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: info.txt missing", name));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
        line = line.substr(0, line.len() - 2);
      if (line.len() >= key.len() && line.substr(0, key.len() - 1) == key) begin
        $display("INFO %s: %s", name, line);
        found.push_back(line);
      end
    end
    $fclose(fd);
  endtask

  // -------------------------------------------------------------------------
  // Reset driver
  // -------------------------------------------------------------------------

  function automatic bit near_rising_edge(input real t, input real first_edge, input real period);
    real phase;
    phase = t - first_edge;
    phase = phase - period * $floor(phase / period);
    return phase < 0.2 || phase > period - 0.2;
  endfunction

  // Release times are nudged off the rising edges so that the first cycle
  // after a reset is the same in every simulator.
  function automatic real clear_of_edges(input real t);
    real result;
    result = t;
    for (int i = 0; i < 10; i++) begin
      if (near_rising_edge(result, core_period_ns / 2.0, core_period_ns) ||
          near_rising_edge(result, RING_OFFSET_NS, RING_PERIOD_NS))
        result += 0.45;
    end
    return result;
  endfunction

  function automatic real core_reset_length();
    return 4.0 * RING_PERIOD_NS > 3.0 * core_period_ns ? 4.0 * RING_PERIOD_NS : 3.0 * core_period_ns;
  endfunction

  // -------------------------------------------------------------------------
  // Expected register state
  // -------------------------------------------------------------------------

  logic [15:0] register_model [0:10];
  logic [4:0]  flags_expected = 5'b00000;

  function automatic void model_core_reset();
    for (int a = 0; a <= 10; a++)
      register_model[a] = RESET_VALUE[a];
    flags_expected = 5'b00000;
  endfunction

  // -------------------------------------------------------------------------
  // Stream, done and busy monitor
  // -------------------------------------------------------------------------

  int          ready_mode        = READY_LOW;
  int          ready_percent     = 60;
  bit          retry_active      = 1'b0;
  bit          stream_open       = 1'b0;
  bit          compare_data      = 1'b1;
  longint      retry_start_cycle = -1;
  longint      retry_done_cycle  = -1;
  longint      last_accept_cycle = -1;
  int          retry_passes      = 1;
  int          retry_length      = 1;
  int          expect_total      = 0;
  int          words_seen        = 0;
  int          max_pass_cycles   = 0;
  bit          made_pass         = 1'b0;
  bit          busy_reported     = 1'b0;
  bit          holding           = 1'b0;
  logic [31:0] held_data         = 32'h0;
  logic        held_last         = 1'b0;
  bit          previous_done     = 1'b0;
  int          reset_negedges    = 0;
  bit          judging           = 1'b0;

  function automatic void abort_retry();
    retry_active = 1'b0;
    stream_open  = 1'b0;
  endfunction

  always @(negedge core_clk) begin
    // out_ready of this cycle
    case (ready_mode)
      READY_HIGH:       out_ready = 1'b1;
      READY_RANDOM:     out_ready = $urandom_range(99) < ready_percent;
      READY_AFTER_DONE: out_ready = retry_done_cycle >= 0;
      default:          out_ready = 1'b0;
    endcase

    if (!judging) begin
      reset_negedges = 0;
    end else if (core_rst_n !== 1'b1) begin
      // core reset
      reset_negedges++;
      holding       = 1'b0;
      previous_done = 1'b0;
      if (reset_negedges >= 2) begin
        if (out_valid !== 1'b0)
          fail("out_valid not low during core reset");
        if (seq_done !== 1'b0)
          fail("seq_done not low during core reset");
        if (seq_busy !== 1'b1)
          fail("seq_busy not high during core reset");
      end
    end else begin
      reset_negedges = 0;

      // seq_done
      if (seq_done === 1'b1) begin
        if (previous_done)
          fail("seq_done high for more than one cycle");
        else if (!retry_active || retry_done_cycle >= 0)
          fail("seq_done with no retry running");
        else
          retry_done_cycle = cycle;
      end else if (seq_done !== 1'b0) begin
        fail("seq_done unknown");
      end
      previous_done = seq_done === 1'b1;

      // seq_busy over a retry
      if (retry_active && cycle > retry_start_cycle) begin
        if (last_accept_cycle < 0 || cycle <= last_accept_cycle) begin
          if (seq_busy !== 1'b1 && !busy_reported) begin
            fail($sformatf("seq_busy low %0d cycles after seq_start, before the last word was accepted",
                           cycle - retry_start_cycle));
            busy_reported = 1'b1;
          end
        end else if (cycle == last_accept_cycle + 1 && seq_busy !== 1'b0) begin
          fail("seq_busy still high in the cycle after the last word was accepted");
        end
      end

      // hold while stalled
      if (holding && (out_valid !== 1'b1 || out_data !== held_data || out_last !== held_last))
        fail($sformatf("stream word %0d changed while out_ready was low (%08h/%0b to %0b %08h/%0b)",
                       words_seen, held_data, held_last, out_valid, out_data, out_last));

      // stream
      if (out_valid === 1'b1 && (!stream_open || words_seen >= expect_total)) begin
        fail($sformatf("out_valid high with no word pending (word %0d of %0d)", words_seen, expect_total));
      end else if (out_valid === 1'b1 && out_ready === 1'b1) begin
        if (compare_data && out_data !== expect_words[words_seen])
          fail($sformatf("case %s word %0d: %08h, model %08h", case_name, words_seen,
                         out_data, expect_words[words_seen]));
        if (out_last !== (words_seen == expect_total - 1))
          fail($sformatf("out_last %0b on word %0d of %0d", out_last, words_seen, expect_total));
        if (words_seen == expect_total - 1 && retry_length % 8 != 0 &&
            (out_data >> (4 * (retry_length % 8))) != 0)
          fail($sformatf("nibbles past the window's last bit not 0 (%08h)", out_data));
        words_seen++;
        if (words_seen == expect_total)
          last_accept_cycle = cycle;
      end else if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
        fail("out_valid unknown");
      end
      holding   = out_valid === 1'b1 && out_ready === 1'b0;
      held_data = out_data;
      held_last = out_last;
    end
  end

  // -------------------------------------------------------------------------
  // Capture driver
  // -------------------------------------------------------------------------

  bit capture_stop = 1'b0;

  // Fields that no pair carries are driven at random to show that they are
  // ignored.
  function automatic void capture_idle();
    cap_valid  = 1'b0;
    cap_first  = 1'($urandom);
    cap_record = 2'($urandom);
    cap_data   = 16'($urandom);
  endfunction

  function automatic void capture_pair(input bit first, input int record, input logic [15:0] data);
    cap_valid  = 1'b1;
    cap_first  = first;
    cap_record = first ? 2'(record) : 2'($urandom);
    cap_data   = data;
  endfunction

  // One read of a record, from pair 0.
  task automatic capture_body(input int bank, input int source, input int record,
                              input int pairs, input int gap_percent);
    @(negedge core_clk);
    for (int p = 0; p < pairs; p++) begin
      while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        capture_idle();
        @(negedge core_clk);
        if (capture_stop)
          return;
      end
      capture_pair(p == 0, record, pair_bank[bank][source * RECORD_PAIRS + p]);
      @(negedge core_clk);
      if (capture_stop)
        return;
    end
    capture_idle();
  endtask

  int capture_arguments [5];
  bit capturing = 1'b0;

  initial forever begin
    wait (capturing);
    capture_body(capture_arguments[0], capture_arguments[1], capture_arguments[2],
                 capture_arguments[3], capture_arguments[4]);
    capturing = 1'b0;
  end

  task automatic capture_read(input int bank, input int source, input int record,
                              input int pairs, input int gap_percent);
    capture_arguments = '{bank, source, record, pairs, gap_percent};
    capturing = 1'b1;
    wait (!capturing);
  endtask

  task automatic capture_garbage(input bit first, input int record, input int pairs);
    for (int p = 0; p < pairs; p++) begin
      capture_pair(first && p == 0, record, 16'($urandom));
      @(negedge core_clk);
    end
    capture_idle();
  endtask

  task automatic capture_case(input int bank, input int gap_percent);
    for (int r = 0; r < 4; r++)
      capture_read(bank, r, r, RECORD_PAIRS, gap_percent);
  endtask

  // -------------------------------------------------------------------------
  // Retry driver
  // -------------------------------------------------------------------------

  function automatic void random_window();
    seq_window_first = 12'($urandom);
    seq_window_len   = 13'($urandom);
    seq_passes       = 2'($urandom);
  endfunction

  // Drives seq_start for the cycle of the current negedge and returns at the
  // next negedge.
  task automatic retry_begin(input int first, input int length, input int passes_minus_one,
                             input bit compare);
    if (seq_busy !== 1'b0)
      fail("seq_busy high in the cycle chosen for seq_start");
    seq_start         = 1'b1;
    seq_window_first  = 12'(first);
    seq_window_len    = 13'(length);
    seq_passes        = 2'(passes_minus_one);
    retry_start_cycle = cycle;
    retry_done_cycle  = -1;
    last_accept_cycle = -1;
    retry_passes      = passes_minus_one + 1;
    retry_length      = length;
    expect_total      = (length + 7) / 8;
    words_seen        = 0;
    compare_data      = compare;
    busy_reported     = 1'b0;
    retry_active      = 1'b1;
    stream_open       = 1'b1;
    @(negedge core_clk);
    seq_start = 1'b0;
    random_window();
  endtask

  task automatic retry_finish_body();
    int     waited;
    int     pass_cycles;
    longint limit;

    // seq_done
    waited = 0;
    while (retry_active && retry_done_cycle < 0 && waited < retry_passes * 6000 + 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!retry_active)
      return;
    if (retry_done_cycle < 0) begin
      fail($sformatf("case %s: no seq_done %0d cycles after seq_start", case_name, waited));
      abort_retry();
      return;
    end
    pass_cycles = int'((retry_done_cycle - retry_start_cycle) / retry_passes);
    $display("RETRY %s: window %0d bits, %0d passes, %0d cycles to seq_done, %0d a pass",
             case_name, retry_length, retry_passes, retry_done_cycle - retry_start_cycle, pass_cycles);
    made_pass = 1'b1;
    if (pass_cycles > max_pass_cycles)
      max_pass_cycles = pass_cycles;
    if (pass_cycles > PASS_LIMIT)
      fail($sformatf("case %s: %0d cycles a pass, limit %0d", case_name, pass_cycles, PASS_LIMIT));

    // drain
    limit = 200 * expect_total + 4000;
    waited = 0;
    while (retry_active && words_seen < expect_total && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (retry_active && words_seen < expect_total)
      fail($sformatf("case %s: stream stopped after %0d of %0d words", case_name, words_seen, expect_total));

    // busy falls in the next cycle
    repeat (3) @(negedge core_clk);
    abort_retry();
  endtask

  bit finishing = 1'b0;

  initial forever begin
    wait (finishing);
    retry_finish_body();
    finishing = 1'b0;
  end

  task automatic retry_finish();
    finishing = 1'b1;
    wait (!finishing);
  endtask

  // Waits for seq_busy low, at a negedge of core_clk.
  task automatic wait_idle();
    int waited;
    waited = 0;
    while (seq_busy !== 1'b0 && waited < 100000) begin
      @(negedge core_clk);
      waited++;
    end
    if (seq_busy !== 1'b0)
      fail("seq_busy did not fall");
  endtask

  // -------------------------------------------------------------------------
  // Ring driver
  // -------------------------------------------------------------------------

  // Sets the ring inputs for the next rising edge and returns at the
  // following negedge.
  task automatic ring_step(input bit shift, input bit capture, input bit update, input bit data);
    ring_shift   = shift;
    ring_capture = capture;
    ring_update  = update;
    ring_in      = data;
    @(negedge ring_clk);
  endtask

  real last_ring_negedge = -1.0;

  always @(negedge ring_clk) last_ring_negedge = $realtime;

  // Ring sequences start at a falling edge of ring_clk, away from the edge
  // that samples them.
  task automatic ring_align();
    if (last_ring_negedge != $realtime)
      @(negedge ring_clk);
  endtask

  function automatic void ring_idle();
    ring_shift   = 1'b0;
    ring_capture = 1'b0;
    ring_update  = 1'b0;
    ring_in      = 1'($urandom);
  endfunction

  task automatic ring_load(input logic [23:0] command);
    ring_align();
    for (int i = 0; i < 24; i++)
      ring_step(1'b1, 1'b0, 1'b0, command[i]);
    ring_idle();
  endtask

  task automatic ring_frame(output logic [23:0] frame);
    ring_align();
    ring_step(1'b0, 1'b1, 1'b0, 1'($urandom));
    for (int i = 0; i < 24; i++) begin
      frame[i] = ring_out;
      if (i < 23)
        ring_step(1'b1, 1'b0, 1'b0, 1'($urandom));
    end
    ring_idle();
  endtask

  // Runs one command and returns its status frame, with the sticky bits of
  // every frame read while it was in progress.
  task automatic ring_transfer(input logic [23:0] command, output logic [23:0] frame);
    logic [23:0] polled;
    logic [2:0]  sticky;
    logic        have_data;
    logic [15:0] data;
    sticky    = 3'b000;
    have_data = 1'b0;
    data      = 16'h0000;

    ring_load(command);
    ring_step(1'b0, 1'b0, 1'b1, 1'($urandom));
    ring_idle();
    repeat (RING_SETTLE) @(negedge ring_clk);

    for (int attempt = 0; attempt < 10; attempt++) begin
      ring_frame(polled);
      sticky |= polled[18:16];
      if (polled[FRAME_READ_VALID] && !have_data) begin
        have_data = 1'b1;
        data      = polled[15:0];
      end
      if (!polled[FRAME_IN_PROGRESS])
        break;
      repeat (4) @(negedge ring_clk);
    end
    frame = polled;
    frame[18:16] = sticky;
    if (have_data)
      frame[15:0] = data;
    if (polled[FRAME_IN_PROGRESS])
      fail($sformatf("ring command %06h still in progress after ten frames", command));
  endtask

  function automatic void check_frame(input logic [23:0] frame, input bit read, input string what);
    if (frame[23:21] !== 3'b000)
      fail($sformatf("%s: status frame bits 23:21 not 0 (%06h)", what, frame));
    if (frame[FRAME_CORE_UP] !== 1'b1)
      fail($sformatf("%s: status frame shows the core in reset (%06h)", what, frame));
    if (frame[FRAME_REFUSED_RESET] !== 1'b0 || frame[FRAME_REFUSED_BUSY] !== 1'b0)
      fail($sformatf("%s: update refused (%06h)", what, frame));
    if (frame[FRAME_READ_VALID] !== read)
      fail($sformatf("%s: READ_VALID %0b (%06h)", what, frame[FRAME_READ_VALID], frame));
  endfunction

  // -------------------------------------------------------------------------
  // Register agent
  // -------------------------------------------------------------------------

  // Register accesses are handed to one process, because the simulator
  // otherwise copies the whole ring sequence into every caller.
  localparam int REQUEST_READ   = 0;
  localparam int REQUEST_WRITE  = 1;
  localparam int REQUEST_EXPECT = 2;
  localparam int REQUEST_STATUS = 3;

  int          request_operation = REQUEST_READ;
  logic [6:0]  request_address   = 7'h00;
  logic [15:0] request_data      = 16'h0000;
  bit          request_taken     = 1'b0;
  int          request_complete  = 0;
  int          request_running   = 0;
  string       request_what      = "";
  bit          request_pending   = 1'b0;

  // Data of the last completed read, unknown after a ring reset or a cut
  // transfer
  logic [15:0] last_read_data    = 16'h0000;
  bit          last_read_known   = 1'b0;

  initial forever begin
    logic [23:0] frame;
    logic [15:0] data;
    wait (request_pending);
    case (request_operation)

      // write, with the expected registers updated
      REQUEST_WRITE: begin
        ring_transfer({1'b1, request_address, request_data}, frame);
        check_frame(frame, 1'b0, $sformatf("write of %02h", request_address));
        if (last_read_known && frame[15:0] !== last_read_data)
          fail($sformatf("write of %02h: status frame data %04h, last read returned %04h",
                         request_address, frame[15:0], last_read_data));
        if (request_address == ADDR_STATUS)
          flags_expected = flags_expected & ~request_data[4:0];
        else if (request_taken && request_address >= 2 && request_address <= 10)
          register_model[request_address] = request_data & FIELD_MASK[request_address];
      end

      // read, and for REQUEST_EXPECT a comparison of the field bits
      REQUEST_READ, REQUEST_EXPECT: begin
        ring_transfer({1'b0, request_address, 16'($urandom)}, frame);
        check_frame(frame, 1'b1, $sformatf("read of %02h", request_address));
        data            = frame[15:0];
        last_read_data  = data;
        last_read_known = 1'b1;
        if (request_operation == REQUEST_EXPECT && request_address <= 10 &&
            (data & FIELD_MASK[request_address]) !== (request_data & FIELD_MASK[request_address]))
          fail($sformatf("%s: register %02h reads %04h, %04h expected", request_what,
                         request_address, data, request_data));
        if (request_operation == REQUEST_EXPECT && request_address > 10 && data !== request_data)
          fail($sformatf("%s: register %02h reads %04h, %04h expected", request_what,
                         request_address, data, request_data));
        request_data = data;
      end

      // STATUS against the expected flags; a negative value skips a field
      default: begin
        ring_transfer({1'b0, ADDR_STATUS, 16'($urandom)}, frame);
        check_frame(frame, 1'b1, "read of STATUS");
        data            = frame[15:0];
        last_read_data  = data;
        last_read_known = 1'b1;
        if (data[4:0] !== flags_expected)
          fail($sformatf("%s: STATUS flags %05b, %05b expected", request_what, data[4:0], flags_expected));
        if (request_complete >= 0 && data[11:8] !== 4'(request_complete))
          fail($sformatf("%s: STATUS COMPLETE %04b, %04b expected", request_what, data[11:8],
                         4'(request_complete)));
        if (request_running >= 0 && data[12] !== 1'(request_running))
          fail($sformatf("%s: STATUS RUNNING %0b, %0b expected", request_what, data[12],
                         1'(request_running)));
      end
    endcase
    request_pending = 1'b0;
  end

  task automatic register_read(input logic [6:0] address, output logic [15:0] data);
    request_operation = REQUEST_READ;
    request_address   = address;
    request_pending   = 1'b1;
    wait (!request_pending);
    data = request_data;
  endtask

  // taken: the core must accept the write (not busy, or STATUS)
  task automatic register_write(input logic [6:0] address, input logic [15:0] data, input bit taken);
    request_operation = REQUEST_WRITE;
    request_address   = address;
    request_data      = data;
    request_taken     = taken;
    request_pending   = 1'b1;
    wait (!request_pending);
  endtask

  task automatic register_expect(input logic [6:0] address, input logic [15:0] expected, input string what);
    request_operation = REQUEST_EXPECT;
    request_address   = address;
    request_data      = expected;
    request_what      = what;
    request_pending   = 1'b1;
    wait (!request_pending);
  endtask

  task automatic check_status(input int complete, input int running, input string what);
    request_operation = REQUEST_STATUS;
    request_complete  = complete;
    request_running   = running;
    request_what      = what;
    request_pending   = 1'b1;
    wait (!request_pending);
  endtask

  task automatic clear_flags();
    register_write(ADDR_STATUS, 16'h001F, 1'b1);
    flags_expected = 5'b00000;
  endtask

  // Restores registers that differ from their reset values, then applies the
  // case's writes.
  task automatic apply_config();
    logic [23:0] command;
    for (int a = 2; a <= 10; a++)
      if (register_model[a] !== RESET_VALUE[a])
        register_write(7'(a), RESET_VALUE[a], 1'b1);
    for (int i = 0; i < config_count; i++) begin
      command = config_words[i];
      register_write(command[22:16], command[15:0], 1'b1);
    end
  endtask

  task automatic check_registers(input string what);
    for (int a = 2; a <= 10; a++)
      register_expect(7'(a), register_model[a], what);
  endtask

  // The case's info.txt lists the configuration that the model ran with.
  // A difference from the registers as written here means that config.hex
  // and the reset values disagree, and every word of the case would fail.
  task automatic check_case_config();
    localparam string NAMES [2:10] = '{"CANCEL", "EQUALIZER", "EQ_MAIN", "TARGET", "TARGET_INIT",
                                       "DETECTOR", "ERASE", "TIMING", "PHASE_INIT"};
    string       key;
    logic [15:0] value;
    int          fd;
    string       line;
    fd = $fopen({case_dir, "/", case_name, "/info.txt"}, "r");
    if (fd == 0)
      return;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      if ($sscanf(line, "config_%s 0x%h", key, value) != 2)
        continue;
      for (int a = 2; a <= 10; a++)
        if (key == NAMES[a] && (value & FIELD_MASK[a]) !== register_model[a])
          fail($sformatf("case %s was made with %s = %04h, the register holds %04h here",
                         case_name, key, value, register_model[a]));
    end
    $fclose(fd);
  endtask

  task automatic check_coefficients();
    logic [15:0] data;
    logic [6:0]  address;
    int          mismatches;
    if (coef_count != 21) begin
      fail($sformatf("case %s: coef.hex missing", case_name));
      return;
    end
    mismatches = 0;
    for (int i = 0; i < 21; i++) begin
      address = i < 12 ? ADDR_CANCEL_COEF + 7'(i) : ADDR_EQ_COEF + 7'(i - 12);
      register_read(address, data);
      if (data !== coef_words[i]) begin
        fail($sformatf("case %s: coefficient register %02h reads %04h, model %04h",
                       case_name, address, data, coef_words[i]));
        mismatches++;
      end
    end
    $display("COEF %s: %0d of 21 readbacks match the model", case_name, 21 - mismatches);
  endtask

  // -------------------------------------------------------------------------
  // Common sequences
  // -------------------------------------------------------------------------

  task automatic prepare_case(input int gap_percent);
    fork
      capture_case(BANK_CASE, gap_percent);
      apply_config();
    join
    check_case_config();
    check_status(4'hF, 0, $sformatf("case %s captured", case_name));
  endtask

  task automatic run_retry(input int mode);
    @(negedge core_clk);
    wait_idle();
    ready_mode = mode;
    retry_begin(case_first, case_length, case_passes, 1'b1);

    // RUNNING while a long retry runs
    if (case_length * (case_passes + 1) >= 2048)
      fork
        retry_finish();
        begin
          repeat (400) @(negedge ring_clk);
          check_status(4'hF, 1, $sformatf("case %s running", case_name));
        end
      join
    else
      retry_finish();
    ready_mode = READY_LOW;
  endtask

  // The workload run skips the readback, which would only dilute its
  // activity for power
  task automatic run_case(input string name, input int mode, input int gap_percent,
                          input bit readback);
    load_case(name, 1'b1);
    prepare_case(gap_percent);
    run_retry(mode);
    check_status(4'hF, 0, $sformatf("case %s done", name));
    if (readback)
      check_coefficients();
  endtask

  // -------------------------------------------------------------------------
  // Resets in mid-traffic
  // -------------------------------------------------------------------------

  // Asserts the chosen resets now, holds them for the minimum length and
  // returns at the release.
  task automatic pulse_resets(input bit core, input bit ring);
    real length;
    real release_at;
    length = core ? core_reset_length() : 3.0 * RING_PERIOD_NS;
    if (core) begin
      core_rst_n = 1'b0;
      abort_retry();
      model_core_reset();
    end
    if (ring) begin
      ring_rst_n      = 1'b0;
      last_read_known = 1'b0;
    end
    release_at = clear_of_edges($realtime + length);
    #(release_at - $realtime);
    if (core)
      core_rst_n = 1'b1;
    if (ring)
      ring_rst_n = 1'b1;
  endtask

  // First core cycle after the core reset ends: seq_start and a pair with
  // cap_first, both to be dropped, then pairs without cap_first.
  task automatic first_core_access();
    if (seq_busy !== 1'b1)
      fail("seq_busy low in the first cycle after core reset");
    seq_start        = 1'b1;
    seq_window_first = 12'(case_first);
    seq_window_len   = 13'(case_length);
    seq_passes       = 2'(case_passes);
    capture_pair(1'b1, 0, 16'($urandom));
    @(posedge core_clk);
    @(negedge core_clk);
    if (seq_busy !== 1'b1)
      fail("seq_busy low in the second cycle after core reset, while the core is still in reset");
    seq_start = 1'b0;
    random_window();
    capture_garbage(1'b0, 0, 24);
  endtask

  // Update from the first ring cycle after a reset ends, then the status
  // frame. After a ring reset the ring logic stays in reset for two more
  // edges, so the update is held for three cycles to reach the first edge at
  // which the ring runs but cannot yet see the core.
  task automatic first_ring_access(input int cycles, output logic [23:0] frame);
    ring_shift   = 1'b0;
    ring_capture = 1'b0;
    ring_update  = 1'b1;
    @(posedge ring_clk);
    @(negedge ring_clk);
    for (int i = 1; i < cycles; i++)
      @(negedge ring_clk);
    ring_idle();
    ring_frame(frame);
  endtask

  task automatic reset_scenario(input int phase, input int kind);
    bit          core;
    bit          ring;
    logic [23:0] frame;
    logic [23:0] first_frame;
    string       what;
    core = kind != RESET_RING;
    ring = kind != RESET_CORE;
    case (kind)
      RESET_CORE: what = "core reset";
      RESET_RING: what = "ring reset";
      default:    what = "core and ring reset";
    endcase
    case (phase)
      PHASE_CAPTURE: what = {what, " during a capture"};
      PHASE_RETRY:   what = {what, " during a retry"};
      default:       what = {what, " during a drain"};
    endcase
    $display("STEP %s", what);

    // records and configuration for a retry
    if (phase != PHASE_CAPTURE)
      prepare_case(10);
    ring_frame(frame);

    // a write in the segment that the first update after the reset must not run
    if (kind == RESET_CORE)
      ring_load({1'b1, ADDR_ERASE, 16'h0ABC});

    @(negedge core_clk);
    wait_idle();
    capture_stop = 1'b0;
    first_frame  = 24'h0;
    fork
      // traffic
      begin
        case (phase)
          PHASE_CAPTURE: capture_read(BANK_CASE, 0, 0, RECORD_PAIRS, 0);
          PHASE_RETRY: begin
            ready_mode = READY_HIGH;
            retry_begin(case_first, case_length, case_passes, 1'b1);
            if (!core)
              retry_finish();
          end
          default: begin
            ready_mode = READY_AFTER_DONE;
            retry_begin(case_first, case_length, case_passes, 1'b1);
            while (retry_active && retry_done_cycle < 0)
              @(negedge core_clk);
            ready_mode = READY_RANDOM;
            if (!core)
              retry_finish();
          end
        endcase
      end

      // reset and the first accesses after it
      begin
        case (phase)
          PHASE_CAPTURE: repeat (700) @(negedge core_clk);
          PHASE_RETRY:   repeat (41) @(negedge core_clk);
          default: begin
            while (retry_active && words_seen < 3)
              @(negedge core_clk);
          end
        endcase
        pulse_resets(core, ring);
        if (core)
          capture_stop = 1'b1;
        fork
          if (core)
            first_core_access();
          first_ring_access(ring ? 3 : 1, first_frame);
        join
      end
    join
    ready_mode = READY_LOW;

    // refused update
    if (first_frame[FRAME_REFUSED_RESET] !== 1'b1 || first_frame[FRAME_REFUSED_BUSY] !== 1'b0)
      fail($sformatf("%s: update after the reset not refused with REFUSED_RESET alone (%06h)", what, first_frame));
    if (first_frame[FRAME_READ_VALID] !== 1'b0)
      fail($sformatf("%s: READ_VALID after a refused update (%06h)", what, first_frame));

    // ring sees the core again
    for (int attempt = 0; attempt < 6; attempt++) begin
      ring_frame(frame);
      if (frame[FRAME_CORE_UP] && !frame[FRAME_IN_PROGRESS])
        break;
    end
    if (!frame[FRAME_CORE_UP] || frame[FRAME_IN_PROGRESS])
      fail($sformatf("%s: ring does not see the core idle and out of reset (%06h)", what, frame));

    if (core) begin
      // nothing started, nothing written
      @(negedge core_clk);
      for (int i = 0; i < 300; i++) begin
        if (seq_busy !== 1'b0) begin
          fail($sformatf("%s: seq_busy high after the reset, with no retry taken", what));
          break;
        end
        @(negedge core_clk);
      end
      flags_expected = CAP_LOST_FIRST;
      check_status(0, 0, what);
      check_registers(what);
    end else begin
      case (phase)
        PHASE_CAPTURE: check_status(4'b0001, 0, what);
        default:       check_status(4'hF, 0, what);
      endcase
    end
    clear_flags();
    capture_stop = 1'b0;
  endtask

  // Scan mode with scan_en low: the reset ports act on the logic directly,
  // and the disabled records must keep what was captured before.
  task automatic scan_mode_resets();
    logic [23:0] frame;
    real         release_at;
    $display("STEP core and ring resets in scan mode, and captures that the records must not take");
    prepare_case(10);
    @(negedge core_clk);
    wait_idle();
    scan_mode = 1'b1;

    // captures into every record
    for (int r = 0; r < 4; r++)
      capture_garbage(1'b1, r, 64);

    // core reset, taken and released without the synchronizer
    @(negedge core_clk);
    core_rst_n = 1'b0;
    abort_retry();
    model_core_reset();
    #(core_period_ns / 4.0);
    if (seq_busy !== 1'b1)
      fail("seq_busy low with core_rst_n low in scan mode");
    release_at = clear_of_edges($realtime + core_reset_length());
    #(release_at - $realtime);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    @(negedge core_clk);
    if (seq_busy !== 1'b0)
      fail("seq_busy high in the first cycle after core_rst_n rose in scan mode");
    for (int attempt = 0; attempt < 6; attempt++) begin
      ring_frame(frame);
      if (frame[FRAME_CORE_UP] && !frame[FRAME_IN_PROGRESS])
        break;
    end

    // ring reset, taken and released without the synchronizer
    ring_load(24'hFFFFFF);
    ring_rst_n      = 1'b0;
    last_read_known = 1'b0;
    #(RING_PERIOD_NS / 4.0);
    if (ring_out !== 1'b0)
      fail("ring_out not 0 with ring_rst_n low in scan mode");
    release_at = clear_of_edges($realtime + 3.0 * RING_PERIOD_NS);
    #(release_at - $realtime);
    ring_rst_n = 1'b1;
    first_ring_access(1, frame);
    if (frame[FRAME_REFUSED_RESET] !== 1'b1 || frame[FRAME_REFUSED_BUSY] !== 1'b0)
      fail($sformatf("update at the first ring edge after a ring reset in scan mode: frame %06h, REFUSED_RESET alone expected",
                     frame));
    for (int attempt = 0; attempt < 6; attempt++) begin
      ring_frame(frame);
      if (frame[FRAME_CORE_UP] && !frame[FRAME_IN_PROGRESS])
        break;
    end
    if (!frame[FRAME_CORE_UP] || frame[FRAME_IN_PROGRESS])
      fail($sformatf("resets in scan mode: ring does not see the core idle and out of reset (%06h)", frame));

    // retry on the records as captured before scan mode
    @(negedge core_clk);
    scan_mode = 1'b0;
    apply_config();
    check_case_config();
    run_retry(READY_RANDOM);
    check_coefficients();
    check_status(0, 0, "retry after scan mode");
  endtask

  task automatic test_resets();
    load_case("resets", 1'b1);

    // reset values from a random start
    register_expect(ADDR_ID, 16'h5252, "ID");
    check_status(0, 0, "after the first reset");
    check_registers("after the first reset");
    for (int i = 0; i < 12; i++)
      register_expect(ADDR_CANCEL_COEF + 7'(i), 16'h0000, "CANCEL_COEF after reset");
    register_expect(ADDR_INTEGRAL, 16'h0000, "INTEGRAL after reset");

    for (int phase = PHASE_CAPTURE; phase <= PHASE_DRAIN; phase++)
      for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
        reset_scenario(phase, kind);
    scan_mode_resets();

    $display("STEP resets case after the resets");
    run_case("resets", READY_RANDOM, 10, 1'b1);
  endtask

  // -------------------------------------------------------------------------
  // Status frames during a read
  // -------------------------------------------------------------------------

  // A frame captured k ring edges after the update of a read holds the data
  // of the previous read until READ_VALID shows that this one completed.
  task automatic read_frame_timing();
    logic [15:0] old_data;
    logic [15:0] new_data;
    logic [23:0] early;
    logic [23:0] frame;
    for (int k = 1; k <= 5; k++) begin
      register_read(ADDR_ID, old_data);
      ring_load({1'b0, ADDR_EQ_MAIN, 16'($urandom)});
      ring_step(1'b0, 1'b0, 1'b1, 1'($urandom));
      ring_idle();
      repeat (k - 1) @(negedge ring_clk);
      ring_frame(early);

      // data of the completed read
      for (int attempt = 0; attempt < 10; attempt++) begin
        ring_frame(frame);
        if (!frame[FRAME_IN_PROGRESS])
          break;
        repeat (4) @(negedge ring_clk);
      end
      new_data = frame[15:0];
      if (frame[FRAME_IN_PROGRESS])
        fail("read of EQ_MAIN still in progress after ten frames");
      if ((new_data & FIELD_MASK[ADDR_EQ_MAIN]) !== register_model[ADDR_EQ_MAIN])
        fail($sformatf("read of EQ_MAIN returned %04h, %04h expected", new_data, register_model[ADDR_EQ_MAIN]));

      if (early[FRAME_READ_VALID] ? early[15:0] !== new_data : early[15:0] !== old_data)
        fail($sformatf("frame captured %0d ring edges after a read update: READ_VALID %0b, data %04h (previous read %04h, this read %04h)",
                       k, early[FRAME_READ_VALID], early[15:0], old_data, new_data));
      last_read_data  = new_data;
      last_read_known = 1'b1;
    end
  endtask

  // -------------------------------------------------------------------------
  // Resets during ring transfers
  // -------------------------------------------------------------------------

  function automatic logic [15:0] fresh_value(input int address, input int index);
    logic [15:0] value;
    value = (register_model[address] ^ (16'hA5C3 + 16'(index) * 16'h1111)) & FIELD_MASK[address];
    for (int i = 0; i < 4; i++)
      if (value == register_model[address] || value == (RESET_VALUE[address] & FIELD_MASK[address]))
        value = (value + 16'h0013) & FIELD_MASK[address];
    return value;
  endfunction

  // offset: reset assertion relative to the rising edge that takes the update
  task automatic transfer_reset(input bit write, input bit core, input real offset,
                                input int target, input int index);
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] data;
    logic [23:0] command;
    logic [23:0] frame;
    logic [23:0] first_frame;
    real         update_edge;
    string       what;
    what = $sformatf("%s reset at %0.2f ns in a ring %s of %02h", pick(core, "core", "ring"), offset,
                     pick(write, "write", "read"), target);
    old_value = register_model[target];
    new_value = fresh_value(target, index);
    command   = write ? {1'b1, 7'(target), new_value} : {1'b0, 7'(target), 16'($urandom)};

    ring_frame(frame);
    ring_load(command);

    update_edge = $realtime + RING_PERIOD_NS / 2.0;
    fork
      begin
        ring_step(1'b0, 1'b0, 1'b1, 1'b0);
        ring_idle();
      end
      begin
        #(update_edge + offset - $realtime);
        pulse_resets(core, !core);
        first_ring_access(core ? 1 : 3, first_frame);
      end
    join
    if (!write)
      last_read_known = 1'b0;

    // first update after the reset
    if (first_frame[FRAME_REFUSED_RESET] !== 1'b1 || first_frame[FRAME_REFUSED_BUSY] !== 1'b0)
      fail($sformatf("%s: update after the reset not refused with REFUSED_RESET alone (%06h)", what, first_frame));
    if (first_frame[FRAME_READ_VALID] === 1'b1) begin
      if (write || !core)
        fail($sformatf("%s: READ_VALID after the reset (%06h)", what, first_frame));
      else if ((first_frame[15:0] & FIELD_MASK[target]) !== old_value)
        fail($sformatf("%s: read returned %04h, register held %04h", what, first_frame[15:0], old_value));
    end

    // ring sees the core again
    for (int attempt = 0; attempt < 6; attempt++) begin
      ring_frame(frame);
      if (frame[FRAME_CORE_UP] && !frame[FRAME_IN_PROGRESS])
        break;
    end
    if (!frame[FRAME_CORE_UP] || frame[FRAME_IN_PROGRESS])
      fail($sformatf("%s: ring does not see the core idle and out of reset (%06h)", what, frame));

    // every register holds its old value, the target its old or new one
    for (int a = 2; a <= 10; a++) begin
      register_read(7'(a), data);
      data = data & FIELD_MASK[a];
      if (core) begin
        if (data !== (RESET_VALUE[a] & FIELD_MASK[a]))
          fail($sformatf("%s: register %02h reads %04h after core reset, reset value %04h",
                         what, a, data, RESET_VALUE[a]));
      end else if (write && a == target) begin
        if (data !== old_value && data !== new_value)
          fail($sformatf("%s: register %02h reads %04h, old %04h, new %04h", what, a, data, old_value, new_value));
        register_model[a] = data;
      end else if (data !== register_model[a]) begin
        fail($sformatf("%s: register %02h reads %04h, %04h expected", what, a, data, register_model[a]));
      end
    end
    if (core)
      model_core_reset();
  endtask

  task automatic test_ring_resets();
    real offsets [$];
    int  targets [3];
    int  index;
    targets = '{ADDR_PHASE_INIT, ADDR_EQ_MAIN, ADDR_ERASE};

    // ring cycles -1 to 6 of the transfer, then core cycles inside the
    // first and third ring cycles, where the core takes the request and
    // sees it fall
    for (int k = -1; k <= 6; k++)
      offsets.push_back(RING_PERIOD_NS * k + RING_PERIOD_NS / 2.0);
    for (int m = 0; m < 6; m++)
      offsets.push_back(2.0 + core_period_ns * m);
    for (int m = 1; m < 6; m += 2)
      offsets.push_back(2.0 * RING_PERIOD_NS + 2.0 + core_period_ns * m);

    register_expect(ADDR_ID, 16'h5252, "ID");
    index = 0;
    for (int write = 1; write >= 0; write--)
      for (int core = 1; core >= 0; core--) begin
        $display("STEP %s reset alone in each cycle of a ring %s", pick(1'(core), "core", "ring"),
                 pick(1'(write), "write", "read"));
        foreach (offsets[i]) begin
          transfer_reset(1'(write), 1'(core), offsets[i], targets[index % 3], index);
          index++;
        end
      end
  endtask

  // -------------------------------------------------------------------------
  // Capture racing seq_start
  // -------------------------------------------------------------------------

  task automatic test_race();
    string name;
    load_records("race_fill", BANK_FILL);
    load_records("race_read", BANK_READ);
    for (int delay = 0; delay <= 3; delay++) begin
      name = $sformatf("race_%0d", delay);
      $display("STEP %s: seq_start %0d cycles after the last pair of the second read", name, delay);
      load_case(name, 1'b0);
      fork
        capture_case(BANK_FILL, 5);
        apply_config();
      join
      check_case_config();
      check_status(4'hF, 0, $sformatf("%s first read", name));

      // second read of the target, seq_start after its last pair
      @(negedge core_clk);
      wait_idle();
      ready_mode = READY_RANDOM;
      for (int p = 0; p < RECORD_PAIRS + delay; p++) begin
        if (p < RECORD_PAIRS)
          capture_pair(p == 0, 0, pair_bank[BANK_READ][p]);
        else
          capture_idle();
        if (p == RECORD_PAIRS - 1 + delay) begin
          retry_begin(case_first, case_length, case_passes, 1'b1);
          capture_idle();
        end else begin
          @(negedge core_clk);
        end
      end
      retry_finish();
      ready_mode = READY_LOW;

      if (delay == 0)
        flags_expected = flags_expected | CAP_REFUSED;
      check_status(delay == 0 ? 4'hE : 4'hF, 0, name);
      clear_flags();
    end
  endtask

  // -------------------------------------------------------------------------
  // Refused requests
  // -------------------------------------------------------------------------

  task automatic refuse_window(input int first, input int length);
    @(negedge core_clk);
    wait_idle();
    seq_start        = 1'b1;
    seq_window_first = 12'(first);
    seq_window_len   = 13'(length);
    seq_passes       = 2'($urandom);
    @(negedge core_clk);
    seq_start = 1'b0;
    random_window();
    flags_expected = flags_expected | WINDOW_REFUSED;
    for (int i = 0; i < 40; i++) begin
      if (seq_busy !== 1'b0) begin
        fail($sformatf("window %0d+%0d taken", first, length));
        break;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic test_refusals();
    logic [15:0] data;
    logic [23:0] frame;
    logic [15:0] timing_value;
    load_case("refusals", 1'b1);

    // identification and unlisted addresses
    $display("STEP identification and unlisted addresses");
    register_expect(ADDR_ID, 16'h5252, "ID");
    register_write(7'h0B, 16'hFFFF, 1'b0);
    register_read(7'h0B, data);
    if (data !== 16'h0000)
      fail($sformatf("unlisted address 0B reads %04h", data));
    register_read(7'h7F, data);
    if (data !== 16'h0000)
      fail($sformatf("unlisted address 7F reads %04h", data));
    check_status(-1, 0, "unlisted addresses");

    // update during a transfer, and capture with shift
    $display("STEP ring update during a transfer, ring_capture with ring_shift");
    timing_value = fresh_value(ADDR_TIMING, 1);
    ring_load({1'b1, ADDR_TIMING, timing_value});
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    ring_idle();
    repeat (RING_SETTLE) @(negedge ring_clk);
    ring_frame(frame);
    if (frame[FRAME_REFUSED_BUSY] !== 1'b1 || frame[FRAME_REFUSED_RESET] !== 1'b0)
      fail($sformatf("second update during a transfer: frame %06h, REFUSED_BUSY alone expected", frame));
    register_model[ADDR_TIMING] = timing_value;
    register_expect(ADDR_TIMING, timing_value, "write with a refused second update");
    ring_load(24'hFFFFFF);
    ring_step(1'b1, 1'b1, 1'b0, 1'b1);
    for (int i = 0; i < 24; i++) begin
      frame[i] = ring_out;
      if (i < 23)
        ring_step(1'b1, 1'b0, 1'b0, 1'b0);
    end
    ring_idle();
    if (frame[23:21] !== 3'b000 || frame[FRAME_CORE_UP] !== 1'b1)
      fail($sformatf("ring_capture with ring_shift loaded %06h, not the status frame", frame));

    $display("STEP status frames captured while a ring read runs");
    read_frame_timing();

    // records
    $display("STEP capture with gaps");
    prepare_case(20);

    // refusals while busy
    $display("STEP capture, seq_start and a configuration write while busy");
    @(negedge core_clk);
    wait_idle();
    ready_mode = READY_LOW;
    capture_pair(1'b1, 3, 16'($urandom));
    retry_begin(case_first, case_length, case_passes, 1'b1);
    seq_start        = 1'b1;
    seq_window_first = 12'd0;
    seq_window_len   = 13'd8;
    capture_pair(1'b1, 3, 16'($urandom));
    @(negedge core_clk);
    seq_start = 1'b0;
    random_window();
    for (int i = 0; i < 20; i++) begin
      capture_pair(1'b1, 0, 16'($urandom));
      @(negedge core_clk);
    end
    capture_idle();
    flags_expected = flags_expected | START_REFUSED | CAP_REFUSED;
    while (retry_active && retry_done_cycle < 0)
      @(negedge core_clk);

    check_status(4'hF, -1, "refusals while busy");
    register_write(ADDR_STATUS, 16'h0002, 1'b1);
    check_status(-1, -1, "START_REFUSED cleared alone");
    clear_flags();
    check_status(-1, -1, "flags cleared while busy");

    @(negedge core_clk);
    seq_start        = 1'b1;
    seq_window_first = 12'(case_first);
    seq_window_len   = 13'(case_length);
    @(negedge core_clk);
    seq_start = 1'b0;
    random_window();
    flags_expected = START_REFUSED;
    check_status(-1, -1, "seq_start while the output drains");
    clear_flags();

    register_write(ADDR_ERASE, fresh_value(ADDR_ERASE, 2), 1'b0);
    flags_expected = CFG_REFUSED;
    check_status(-1, -1, "configuration write while busy");
    register_expect(ADDR_ERASE, register_model[ADDR_ERASE], "register after a refused write");
    register_write(ADDR_STATUS, 16'h0001, 1'b1);
    check_status(-1, -1, "CFG_REFUSED cleared by a STATUS write while busy");

    ready_mode = READY_RANDOM;
    retry_finish();
    ready_mode = READY_LOW;

    // invalid windows
    $display("STEP invalid windows");
    refuse_window(0, 0);
    refuse_window(4000, 97);
    refuse_window(0, 4097);
    refuse_window(1, 4096);
    refuse_window(4095, 8191);
    check_status(4'hF, 0, "invalid windows");
    clear_flags();

    // one bit at the end of the record, no model output
    $display("STEP window of one bit at sample 4095");
    @(negedge core_clk);
    wait_idle();
    ready_mode = READY_RANDOM;
    retry_begin(4095, 1, 0, 1'b0);
    retry_finish();
    ready_mode = READY_LOW;

    // capture reopens after the cycle of seq_done
    $display("STEP capture in the cycle of seq_done and after it");
    @(negedge core_clk);
    wait_idle();
    ready_mode = READY_RANDOM;
    retry_begin(case_first, case_length, case_passes, 1'b1);
    while (seq_done !== 1'b1 && retry_active && cycle - retry_start_cycle < 6000)
      @(negedge core_clk);
    capture_pair(1'b1, 0, 16'($urandom));
    @(negedge core_clk);
    capture_garbage(1'b0, 0, 16);
    flags_expected = CAP_REFUSED | CAP_LOST_FIRST;
    retry_finish();
    ready_mode = READY_LOW;
    check_status(4'hF, 0, "capture in the cycle of seq_done and after it");
    clear_flags();

    // reads cut by cap_first
    $display("STEP reads cut by cap_first");
    capture_read(BANK_CASE, 1, 1, 1001, 10);
    capture_read(BANK_CASE, 0, 0, RECORD_PAIRS, 10);
    check_status(4'b1101, 0, "inner read cut by a target read");
    capture_read(BANK_CASE, 1, 1, RECORD_PAIRS, 10);
    capture_garbage(1'b1, 0, 501);
    check_status(4'b1110, 0, "target read cut short");
    capture_read(BANK_CASE, 0, 0, RECORD_PAIRS, 10);
    check_status(4'hF, 0, "records complete again");

    $display("STEP retry with random back-pressure after the refusals");
    run_retry(READY_RANDOM);
    check_status(4'hF, 0, "end of the refusals");
  endtask

  // -------------------------------------------------------------------------
  // Coefficient cases
  // -------------------------------------------------------------------------

  task automatic test_crosstalk();
    string lines [$];
    run_case("crosstalk", READY_HIGH, 0, 1'b1);
    print_info("crosstalk", "residual", lines);
    if (lines.size() == 0)
      fail("crosstalk: info.txt gives no residual crosstalk figure");

    // outer neighbor off, every register changed, six bits in the last word
    $display("STEP settings: three passes with the outer neighbor off and every register changed");
    run_case("settings", READY_RANDOM, 5, 1'b1);
  endtask

  task automatic test_norm();
    string       lines [$];
    string       key;
    logic [15:0] data;
    longint      low;
    longint      high;
    longint      sum_squares;
    int          coefficient;
    int          checked;
    run_case("norm", READY_HIGH, 0, 1'b1);

    // bounds on the readback
    print_info("norm", "bound_", lines);
    checked = 0;
    foreach (lines[i]) begin
      if ($sscanf(lines[i], "%s %d %d", key, low, high) != 3)
        continue;
      if (key == "bound_sum_w_squared") begin
        sum_squares = 0;
        for (int t = 0; t < 7; t++) begin
          register_read(ADDR_EQ_COEF + 7'(t), data);
          coefficient = int'($signed(data[11:0]));
          sum_squares += coefficient * coefficient;
        end
        $display("NORM sum of w_i squared %0d, bounds %0d to %0d", sum_squares, low, high);
        if (sum_squares < low || sum_squares > high)
          fail($sformatf("norm: sum of w_i squared %0d outside %0d to %0d", sum_squares, low, high));
        checked++;
      end else if (key == "bound_t0") begin
        register_read(ADDR_T0, data);
        coefficient = int'($signed(data[9:0]));
        $display("NORM t0 %0d, bounds %0d to %0d", coefficient, low, high);
        if (coefficient < low || coefficient > high)
          fail($sformatf("norm: t0 %0d outside %0d to %0d", coefficient, low, high));
        checked++;
      end
    end
    if (checked != 2)
      fail($sformatf("norm: info.txt gives %0d of the two bounds", checked));
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  string test_name = "";

  // Every wait above has its own limit, so the watchdog only catches a
  // stalled clock or a task that never returns.
  initial begin
    #10.0e6;
    fail($sformatf("watchdog: test '%s' still running after %0.1f ms", test_name, $realtime / 1.0e6));
    $finish;
  end

  initial begin
    real start_at;
    real release_at;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("case_dir=%s", case_dir));
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "";
    model_core_reset();
    capture_idle();
    random_window();
    ring_idle();

    // Both resets are given twice from time 0, each time at its minimum
    // length. A flop on a gated clock sees no reset edge when a random start
    // leaves its synchronized reset low, so only the second pulse resets it.
    for (int pulse = 0; pulse < 2; pulse++) begin
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      start_at   = $realtime;
      release_at = clear_of_edges(start_at + 3.0 * RING_PERIOD_NS);
      #(release_at - $realtime);
      ring_rst_n = 1'b1;
      release_at = clear_of_edges(start_at + core_reset_length());
      #(release_at - $realtime);
      core_rst_n = 1'b1;
      #(4.0 * RING_PERIOD_NS);
    end
    judging = 1'b1;
    @(negedge core_clk);

    case (test_name)
      "workload": begin
        $display("RUN workload: full window, 4 passes, out_ready high, for throughput and power activity");
        run_case("workload", READY_HIGH, 0, 1'b0);
      end
      "offset_p64": begin
        $display("RUN offset_p64: throughput at a frequency offset of +1/64, beyond the loop's lock range, then locked at its +1/286 edge");
        run_case("offset_p64", READY_HIGH, 0, 1'b1);
        run_case("lock_p286", READY_HIGH, 0, 1'b1);
      end
      "offset_m64": begin
        $display("RUN offset_m64: throughput at a frequency offset of -1/64, beyond the loop's lock range, then locked at its -1/286 edge");
        run_case("offset_m64", READY_HIGH, 0, 1'b1);
        run_case("lock_m286", READY_HIGH, 0, 1'b1);
      end
      "wrap": begin
        $display("RUN wrap: throughput with the phase held at the wrap point");
        run_case("wrap", READY_HIGH, 0, 1'b1);
      end
      "full_p128", "full_m128": begin
        $display("RUN %s: full window at %s1/128 with the integral driven to its rail and out_ready low until seq_done, then a window ending at sample 4095",
                 test_name, pick(test_name == "full_p128", "+", "-"));
        run_case(test_name, READY_AFTER_DONE, 0, 1'b1);
        run_case("end_skip", READY_RANDOM, 5, 1'b1);
      end
      "resets": begin
        $display("RUN resets: core, ring and both resets at minimum length during capture, retry and drain, then in scan mode");
        test_resets();
      end
      "ring_resets": begin
        $display("RUN ring_resets: core or ring reset alone in each cycle of a ring write and a ring read");
        test_ring_resets();
      end
      "race": begin
        $display("RUN race: seq_start in the cycle of the last capture pair and in each of the next three");
        test_race();
      end
      "crosstalk": begin
        $display("RUN crosstalk: crosstalk from one neighbor, then three passes under changed settings");
        test_crosstalk();
      end
      "refusals": begin
        $display("RUN refusals: refused requests, their flags and random back-pressure");
        test_refusals();
      end
      "norm": begin
        $display("RUN norm: four noisy passes, output, coefficient readback and norm bounds");
        test_norm();
      end
      default:
        fail($sformatf("unknown test '%s'", test_name));
    endcase

    repeat (10) @(negedge core_clk);
    if (made_pass)
      $display("FIGURE pass_cycles %0d", max_pass_cycles);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
