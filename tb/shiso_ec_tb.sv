`timescale 1ns / 1ps

module shiso_ec_tb;
  import shiso_ec_model_pkg::*;
  import shiso_ec_tb_pkg::*;

  // Sign-off builds the design as it stands. The project's own run at eight lanes defines
  // BENCH_LANES (make bench-lanes8).
`ifdef BENCH_LANES
  localparam int LANES = `BENCH_LANES;
`else
  localparam int LANES = 4;
`endif
  localparam int TAPS = LANES * 24;
  localparam int OFFSET_MIN = TAPS - 65;
  localparam real AFE_PERIOD = 28.306;
  localparam real APB_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real SAMPLE_NS = 8.0 * AFE_PERIOD;
  localparam real SYMBOL_NS = 1088.0 * SAMPLE_NS;
  localparam real RESET_NS = 120.0;
  localparam int HIST = 16384;

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CONTROL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_TONE_RANGE = 12'h00C;
  localparam bit [11:0] ADDR_OFFSET = 12'h010;
  localparam bit [11:0] ADDR_STEP = 12'h014;
  localparam bit [11:0] ADDR_UPDATE_CYCLES = 12'h018;
  localparam bit [11:0] ADDR_COUNTS = 12'h01C;
  localparam bit [11:0] ADDR_MEM_ADDR = 12'h020;
  localparam bit [11:0] ADDR_MEM_WDATA_HIGH = 12'h024;
  localparam bit [11:0] ADDR_MEM_DATA = 12'h028;
  localparam bit [11:0] ADDR_MEM_RDATA_HIGH = 12'h02C;
  localparam bit [11:0] ADDR_GAP_CAUSE = 12'h030;
  localparam int SELECT_SINE = 0;
  localparam int SELECT_ECHO = 1;
  localparam int SELECT_TAIL = 2;

  // PORTS
  logic        afe_clk;
  logic        afe_rst_n;
  logic [15:0] afe_rx_data;
  logic        afe_rx_valid;
  logic        afe_rx_ready;
  logic [15:0] afe_tx_data;
  logic        afe_tx_first;
  logic [3:0]  afe_tx_symbol;
  logic        afe_tx_valid;
  logic        afe_tx_ready;
  logic [31:0] tx_tone_data;
  logic [5:0]  tx_tone_index;
  logic [3:0]  tx_tone_symbol;
  logic        tx_tone_last;
  logic        tx_tone_valid;
  logic        tx_tone_ready;
  logic        core_clk;
  logic        core_rst_n;
  logic [15:0] dmt_sample_data;
  logic        dmt_sample_first;
  logic [3:0]  dmt_sample_symbol;
  logic        dmt_sample_gap;
  logic        dmt_sample_valid;
  logic        dmt_sample_ready;
  logic [31:0] dmt_fft_data;
  logic [8:0]  dmt_fft_index;
  logic [3:0]  dmt_fft_symbol;
  logic        dmt_fft_last;
  logic        dmt_fft_valid;
  logic        dmt_fft_ready;
  logic [31:0] dmt_tone_data;
  logic [8:0]  dmt_tone_index;
  logic [3:0]  dmt_tone_symbol;
  logic        dmt_tone_last;
  logic        dmt_tone_gap;
  logic        dmt_tone_valid;
  logic        dmt_tone_ready;
  logic        apb_clk;
  logic        apb_rst_n;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

`ifdef BENCH_LANES
  shiso_ec #(.LANES(LANES)) dut (.*);
`else
  shiso_ec dut (.*);
`endif

  // RUN SETTINGS
  string test_name;
  string test_list[$];
  bit    scan_mode_run;
  real core_period;
  bit afe_clock_run;
  bit finished;
  int errors;

  real trace_from;
  real trace_to;
  bit trace_bursts;

  initial begin
    real value;
    trace_from = 1.0e12;
    trace_to = 0.0;
    trace_bursts = $test$plusargs("trace_bursts");
    if ($value$plusargs("trace_us=%f", value)) begin
      trace_from = value * 1000.0;
      trace_to = trace_from + 20000.0;
    end
    if ($value$plusargs("trace_until_us=%f", value))
      trace_to = value * 1000.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // A run may chain several tests, each from its own power-up
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          test_list.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
    end
    scan_mode_run = test_list[0] == "scan_mode";
    core_period = 8.333;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    if ($value$plusargs("core_ns=%f", value))
      core_period = value;
  end

  // CLOCKS
  initial begin
    core_clk = 0;
    #1;
    // In the scan-mode run the bench's own core and APB timing follow scan_clk, and afe_clk stays still
    if (scan_mode_run)
      forever @(scan_clk) core_clk = scan_clk;
    forever begin
      #(core_period / 2.0) core_clk = 1;
      #(core_period / 2.0) core_clk = 0;
    end
  end

  initial begin
    afe_clk = 0;
    afe_clock_run = 1;
    #3;
    if (scan_mode_run)
      wait (0);
    forever begin
      if (!afe_clock_run)
        wait (afe_clock_run);
      #(AFE_PERIOD / 2.0) afe_clk = 1;
      #(AFE_PERIOD / 2.0) afe_clk = 0;
    end
  end

  initial begin
    apb_clk = 0;
    #2;
    if (scan_mode_run)
      forever @(scan_clk) apb_clk = scan_clk;
    forever begin
      #(APB_PERIOD / 2.0) apb_clk = 1;
      #(APB_PERIOD / 2.0) apb_clk = 0;
    end
  end

  initial begin
    scan_clk = 0;
    forever begin
      #(SCAN_PERIOD / 2.0) scan_clk = 1;
      #(SCAN_PERIOD / 2.0) scan_clk = 0;
    end
  end

  assign test_mode = scan_mode_run;
  assign scan_en = 1'b0;
  assign scan_in = 16'h0000;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.3f us: %s", $realtime / 1000.0, message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f us: %s (%0d samples out, %0d checked, %0d flagged)", $realtime / 1000.0, message,
             samples_out, samples_checked, samples_flagged);
  endfunction

  // BENCH STATE
  shiso_ec_model model;
  dmt_line line;
  bit [31:0] reg_control;
  bit [31:0] reg_tone_range;
  bit [31:0] reg_offset;
  bit [31:0] reg_step;
  real disturbance_time;
  real last_core_reset_time;
  real last_stop_time;
  real start_begin;                 // last start of the core: RUN written or a core reset released with RUN set
  real start_end;                   // STATUS.RUNNING seen after it
  bit checks_armed;
  bit judging;
  int core_restarts;
  int afe_restarts;
  int bench_gaps;
  longint core_cycle;

  function automatic void disturb();
    disturbance_time = $realtime;
  endfunction

  function automatic config_t register_config();
    config_t cfg;
    cfg.tone_lo = reg_tone_range[5:0];
    cfg.tone_hi = reg_tone_range[13:8];
    cfg.offset = reg_offset[9:0];
    cfg.circ_shift = reg_step[4:0];
    cfg.tail_shift = reg_step[12:8];
    cfg.err_shift = reg_step[19:16];
    cfg.circ_adapt = reg_control[1];
    cfg.tail_adapt = reg_control[2];
    return cfg;
  endfunction

  function automatic void registers_to_reset();
    reg_control = 32'h0;
    reg_tone_range = 32'h3F06;
    reg_offset = 32'd256;
    reg_step = {12'h0, 4'd4, 3'd0, 5'd16, 3'd0, 5'd12};
  endfunction

  initial begin
    model = new(LANES);
    line = new(128, 0.15, 50.0);
    registers_to_reset();
    disturbance_time = 0.0;
    last_core_reset_time = 0.0;
    last_stop_time = -1.0;
    start_begin = -1.0;
    start_end = -1.0;
    checks_armed = 0;
    judging = 0;
    core_restarts = 0;
    afe_restarts = 0;
    bench_gaps = 0;
    core_cycle = 0;
    errors = 0;
    finished = 0;
  end

  // ---------------------------------------------------------------------------
  // AFE MODEL
  // ---------------------------------------------------------------------------
  int h_x[HIST];
  int h_r[HIST];
  int h_symbol[HIST];
  int h_position[HIST];
  int h_absolute[HIST];
  bit h_tx_ok[HIST];
  bit h_rx_ok[HIST];
  real h_rx_time[HIST];
  real h_tx_time[HIST];
  int absolute_number[64];          // transmit symbol number by absolute count
  longint afe_next;
  longint afe_slot;
  int afe_cycle;
  int afe_phase;
  int afe_position;
  dmt_symbol afe_current;
  dmt_symbol afe_upcoming;
  bit afe_tx_done;
  bit afe_rx_done;
  bit afe_force_slot;
  bit afe_random_phase;
  int afe_drops;
  int tx_lead;
  int force_position;
  bit force_difference;
  bit drop_first_once;
  bit extra_first_once;
  int framing_boundary_absolute;
  int afe_current_absolute;
  int afe_number_move;              // on the next sample the AFE starts a new symbol, renumbered

  dmt_symbol tx_queue[$];

  initial begin
    afe_next = 0;
    afe_slot = -1;
    afe_cycle = 7;
    afe_phase = 3;
    afe_position = SYMBOL_SAMPLES;
    afe_tx_done = 1;
    afe_rx_done = 1;
    afe_force_slot = 0;
    afe_random_phase = 1;
    afe_drops = 0;
    tx_lead = 300;
    force_position = 100;
    force_difference = 0;
    drop_first_once = 0;
    extra_first_once = 0;
    framing_boundary_absolute = -1;
    afe_current_absolute = -1;
    afe_number_move = -1;
    afe_tx_valid = 0;
    afe_rx_valid = 0;
    afe_tx_data = 0;
    afe_rx_data = 0;
    afe_tx_first = 0;
    afe_tx_symbol = 0;
    foreach (h_tx_ok[i]) begin
      h_tx_ok[i] = 0;
      h_rx_ok[i] = 0;
      h_rx_time[i] = 0.0;
      h_tx_time[i] = 0.0;
      h_symbol[i] = -1;
      h_position[i] = -1;
      h_absolute[i] = -1;
      h_x[i] = 0;
      h_r[i] = 0;
    end
  end

  always @(posedge afe_clk) begin
    if (checks_armed && !afe_rst_n && (afe_rx_ready || afe_tx_ready))
      fail("AFE ready high while afe_rst_n is asserted");
    if (afe_tx_valid && afe_tx_ready) begin
      h_tx_ok[afe_slot % HIST] = 1;
      h_tx_time[afe_slot % HIST] = $realtime;
      afe_tx_done = 1;
    end
    if (afe_rx_valid && afe_rx_ready) begin
      h_rx_ok[afe_slot % HIST] = 1;
      h_rx_time[afe_slot % HIST] = $realtime;
      afe_rx_done = 1;
    end
    afe_cycle++;
  end

  // Cycles in which the AFE offered a sample and was refused
  int afe_refused;

  always @(posedge afe_clk)
    if ((afe_rx_valid && !afe_rx_ready) || (afe_tx_valid && !afe_tx_ready))
      afe_refused++;

  function automatic void afe_new_sample();
    int x;
    longint s;
    if (!afe_tx_done || !afe_rx_done)
      afe_drops++;
    if (afe_number_move >= 0) begin
      afe_upcoming.number = (afe_upcoming.number + afe_number_move) % 16;
      line.next_number = (afe_upcoming.number + 1) % 16;
      afe_position = SYMBOL_SAMPLES;
      afe_number_move = -1;
    end
    if (afe_position >= SYMBOL_SAMPLES) begin
      if (afe_upcoming == null)
        afe_upcoming = line.make_symbol();
      afe_current = afe_upcoming;
      afe_upcoming = line.make_symbol();
      afe_position = 0;
      afe_current_absolute = afe_current.absolute;
      absolute_number[afe_current.absolute % 64] = afe_current.number;
      absolute_number[afe_upcoming.absolute % 64] = afe_upcoming.number;
      // Differences of 40000, 65535 (whose halved value saturates) and -65535
      if (force_difference) begin
        afe_current.samples[force_position] = 20000;
        afe_current.samples[force_position + 64] = -20000;
        afe_current.samples[force_position + 20] = 32767;
        afe_current.samples[force_position + 84] = -32768;
        afe_current.samples[force_position + 40] = -32768;
        afe_current.samples[force_position + 104] = 32767;
      end
    end
    if (afe_position == SYMBOL_SAMPLES - tx_lead)
      tx_queue.push_back(afe_upcoming.copy());
    s = afe_next;
    afe_next++;
    afe_slot = s;
    x = afe_current.samples[afe_position];
    h_x[s % HIST] = x;
    h_r[s % HIST] = line.receive(x);
    // Receive samples at full scale five samples after the two largest differences, against
    // the sign of their correction, so that a tap near 0.25 saturates the corrected sample
    if (force_difference && afe_position == force_position + 25)
      h_r[s % HIST] = -32768;
    if (force_difference && afe_position == force_position + 45)
      h_r[s % HIST] = 32767;
    h_symbol[s % HIST] = afe_current.number;
    h_position[s % HIST] = afe_position;
    h_absolute[s % HIST] = afe_current.absolute;
    h_tx_ok[s % HIST] = 0;
    h_rx_ok[s % HIST] = 0;
    afe_tx_valid = 1;
    afe_tx_data = x[15:0];
    afe_tx_first = (afe_position == 0);
    if (afe_position == 0 && drop_first_once) begin
      afe_tx_first = 0;
      drop_first_once = 0;
      mark_unlock();
      disturb();
    end
    // The extra first falls on a receive boundary, once the bench has seen the receive symbol
    // before it from its start
    if (afe_position == model.cfg.offset && extra_first_once && collect_symbol >= 0) begin
      afe_tx_first = 1;
      extra_first_once = 0;
      framing_boundary_absolute = afe_current.absolute - 1;
      mark_unlock();
      disturb();
    end
    afe_tx_symbol = afe_current.number[3:0];
    afe_rx_valid = 0;
    afe_tx_done = 0;
    afe_rx_done = 0;
    afe_cycle = 0;
    afe_position++;
  endfunction

  always @(negedge afe_clk) begin
    if (afe_tx_done)
      afe_tx_valid = 0;
    if (afe_rx_done)
      afe_rx_valid = 0;
    if (afe_cycle >= 8 || afe_force_slot) begin
      afe_force_slot = 0;
      afe_new_sample();
    end
    // The receive sample goes no earlier than the cycle in which its transmit sample is taken
    if (!afe_rx_done && !afe_rx_valid && afe_cycle >= afe_phase && (afe_tx_done || afe_tx_ready)) begin
      afe_rx_valid = 1;
      afe_rx_data = h_r[afe_slot % HIST][15:0];
    end
  end

  function automatic void new_afe_phase();
    if (afe_random_phase)
      afe_phase = $urandom_range(7);
  endfunction

  // ---------------------------------------------------------------------------
  // TRANSMITTER
  // ---------------------------------------------------------------------------
  dmt_symbol tx_current;
  int tx_tone;
  bit tx_restart;
  bit tx_keep_tone;
  bit tx_late_mode;
  bit tx_ready_check;
  int tx_ready_misses;
  int tx_hold_absolute;             // this constellation waits at tone tx_hold_at until burst
  int tx_hold_at;                   // tx_hold_burst has taken tone tx_hold_tone
  int tx_hold_burst;
  int tx_hold_tone;
  int tx_single_absolute;           // this constellation is sent as its tone 63 alone
  longint tx_wait_cycles;
  longint tx_wait_longest;

  // Constellations as the bench sent them, by absolute count of their transmit symbol. The
  // transmitter opens a constellation with tone FIRST_TONE, and it is whole when its tones up to
  // 63 were taken in one unbroken run from there. The opening tone may wait for a slot in the
  // port's skid buffer, so the slot opens between its transfer and that of the third tone after it.
  int x_absolute[64];
  int x_number[64];
  int x_next_tone[64];
  real x_tone0_time[64];
  real x_open_time[64];
  real x_done_time[64];

  initial begin
    tx_current = null;
    tx_tone = FIRST_TONE;
    tx_restart = 0;
    tx_keep_tone = 0;
    tx_late_mode = 0;
    tx_ready_check = 0;
    tx_ready_misses = 0;
    tx_hold_absolute = -1;
    tx_hold_at = FIRST_TONE;
    tx_hold_burst = -1;
    tx_hold_tone = 0;
    tx_single_absolute = -1;
    tx_wait_cycles = 0;
    tx_wait_longest = 0;
    tx_tone_valid = 0;
    tx_tone_data = 0;
    tx_tone_index = 0;
    tx_tone_symbol = 0;
    tx_tone_last = 0;
    foreach (x_absolute[i]) begin
      x_absolute[i] = -1;
      x_number[i] = -1;
      x_next_tone[i] = -1;
      x_tone0_time[i] = -1.0;
      x_open_time[i] = -1.0;
      x_done_time[i] = -1.0;
      absolute_number[i] = -1;
    end
  end

  function automatic void constellation_tone(dmt_symbol symbol, int k);
    int e;
    e = symbol.absolute % 64;
    if (k == FIRST_TONE || symbol.absolute == tx_single_absolute) begin
      x_absolute[e] = symbol.absolute;
      x_number[e] = symbol.number;
      x_next_tone[e] = k + 1;
      x_tone0_time[e] = $realtime;
      x_open_time[e] = 1.0e12;
      x_done_time[e] = (k == LAST_TONE) ? $realtime : -1.0;
    end else if (x_absolute[e] == symbol.absolute && x_next_tone[e] == k) begin
      x_next_tone[e]++;
      if (k == FIRST_TONE + 3)
        x_open_time[e] = $realtime;
      if (k == 63)
        x_done_time[e] = $realtime;
    end else if (x_absolute[e] == symbol.absolute)
      x_next_tone[e] = -1;
  endfunction

  function automatic bit x_whole(int absolute);
    return x_absolute[absolute % 64] == absolute && x_done_time[absolute % 64] >= 0.0 && x_next_tone[absolute % 64] == 64;
  endfunction

  // ---------------------------------------------------------------------------
  // FFT MODEL AND TONE SOURCE
  // ---------------------------------------------------------------------------
  tone_burst fft_queue[$];
  tone_burst fft_current;
  int fft_tone;
  bit fft_gappy;
  int fft_delay_min;
  int fft_delay_max;
  bit fft_partial_bursts;
  bit fft_late_next;
  tone_burst late_burst;
  int fft_start_q;
  int fft_start_delay;
  tone_burst threshold_burst;
  tone_burst last_burst_done;

  typedef struct {
    tone_burst burst;
    int k;
    longint cycle;
    bit past;                       // accepted once the tail FIR was surely past position 192 of n + 1
    bit early;                      // accepted surely before position 188 of n + 1
  } tone_in_t;
  tone_in_t tones_in_flight[$];

  // Tone 0 of the recent bursts, for the stale rule
  real started_time[$];
  int started_number[$];
  bit started_present[$];

  bit late_strict;
  int tone_stall_tone;
  real tone_stall_ns;
  real tone_stall_until;
  tone_burst stall_burst;
  longint release_check_cycle;
  tone_burst release_burst;

  initial begin
    fft_current = null;
    fft_tone = 0;
    fft_gappy = 0;
    fft_delay_min = 40;
    fft_delay_max = 400;
    fft_partial_bursts = 1;
    fft_late_next = 0;
    late_burst = null;
    late_strict = 0;
    fft_start_q = -1;
    fft_start_delay = 0;
    threshold_burst = null;
    last_burst_done = null;
    tone_stall_tone = -1;
    tone_stall_ns = 0.0;
    tone_stall_until = 0.0;
    stall_burst = null;
    release_check_cycle = -1;
    release_burst = null;
    dmt_fft_valid = 0;
    dmt_fft_data = 0;
    dmt_fft_index = 0;
    dmt_fft_symbol = 0;
    dmt_fft_last = 0;
  end

  // ---------------------------------------------------------------------------
  // SAMPLE SCOREBOARD
  // ---------------------------------------------------------------------------
  longint out_last;
  bit out_last_flagged;
  int out_last_q;
  int out_last_label;
  int out_last_receive_absolute;
  bit out_resynchronized;           // output between a resynchronizing sample and the next boundary
  real unlock_time;                 // last gap cause
  real relock_time;                 // AFE transfer of the resynchronizing pair after it
  real lock_seen_time;              // output of that pair
  int complete_number;              // last receive symbol seen whole, and when
  real complete_time;

  // Each gap cause, with the receive symbol last completed before it and the resynchronizing
  // sample that ends it
  typedef struct {
    real unlock;
    int complete_number;
    int other_number;               // the symbol that may have completed in the block by then
    real relock;
    real relock_seen;
    int relock_number;
  } gap_t;
  gap_t gaps[$];
  int samples_checked;
  int samples_flagged;
  int samples_out;
  int flag_start_symbol;            // number and time of the first flagged sample after exact ones
  real flag_start_time;
  int sample_latency_max;
  int sample_latency_count;
  real sample_ready_low_time;
  bit sample_backpressure;
  int collect_symbol;
  int collect_absolute;
  int collect_q;
  real collect_time;
  int collect_body[BODY_SAMPLES];
  int wide_difference_cases;

  // The model's update runs when a burst's TONE_HI leaves adapted, while the block's starts on its
  // acceptance. While the TONE_HI of a burst n has been accepted and has not left, the samples of
  // receive symbol n + 2 and later wait in order for their model check, so that a stall behind
  // the tone path cannot make the model swap after the block.
  typedef struct {
    longint s;
    int m;
    int absolute;
    int q;
    int position;
    int x;
    int r;
    int data;
    bit gap;
  } sample_check_t;
  sample_check_t samples_waiting[$];
  int hi_waiting[$];                // bursts whose TONE_HI was accepted and has not left
  int samples_deferred;
  int watch_absolute;               // a receive symbol whose checked samples are counted
  int watch_checked;
  longint measure_first_cycle;
  longint measure_last_cycle;
  int measure_count;
  bit measure_on;

  initial begin
    out_last = -1;
    out_last_flagged = 1;
    out_last_q = -1;
    out_last_label = -1;
    out_last_receive_absolute = -1;
    out_resynchronized = 0;
    unlock_time = 0.0;
    relock_time = -1.0;
    lock_seen_time = -1.0;
    complete_number = -1;
    complete_time = -1.0;
    samples_checked = 0;
    samples_flagged = 0;
    samples_out = 0;
    samples_deferred = 0;
    watch_absolute = -1;
    watch_checked = 0;
    flag_start_symbol = -1;
    flag_start_time = -1.0;
    sample_latency_max = 0;
    sample_latency_count = 0;
    sample_ready_low_time = 0.0;
    sample_backpressure = 0;
    collect_symbol = -1;
    collect_absolute = -1;
    collect_q = -1;
    wide_difference_cases = 0;
    measure_on = 0;
    measure_count = 0;
    dmt_sample_ready = 1;
  end

  function automatic void mark_unlock();
    gap_t gap;
    unlock_time = $realtime;
    gap.unlock = $realtime;
    gap.complete_number = complete_number;
    gap.other_number = (out_last_q >= 1060 || $realtime - complete_time < 2000.0) ? out_last_label : -1;
    gap.relock = -1.0;
    gap.relock_seen = -1.0;
    gap.relock_number = -1;
    gaps.push_back(gap);
    if (gaps.size() > 16)
      void'(gaps.pop_front());
  endfunction

  function automatic void receive_label(longint s, bit resynchronized, output int m, output int q, output int absolute);
    int p;
    p = h_position[s % HIST];
    absolute = h_absolute[s % HIST] - ((p < model.cfg.offset) ? 1 : 0);
    model.receive_label(h_symbol[s % HIST], absolute_number[absolute % 64], resynchronized, p, m, q);
  endfunction

  function automatic void schedule_burst(bit partial);
    tone_burst burst;
    burst = new();
    burst.symbol = collect_symbol;
    burst.absolute = collect_absolute;
    burst.partial = partial;
    burst.collect_time = collect_time;
    burst.late = 0;
    burst.x_present = 0;
    burst.x_missing = 0;
    burst.x_taken = 0;
    burst.echo_flag_seen = 0;
    burst.echo_mismatch = 0;
    burst.past_tones = 0;
    burst.early_tones = 0;
    burst.start_q = fft_start_q;
    burst.start_delay = fft_start_delay;
    burst.start_cycle = -1;
    if (fft_start_q >= 0 && !partial) begin
      fft_start_q = -1;
      threshold_burst = burst;
    end
    burst.echo_clean = 0;
    burst.flagged = 0;
    burst.outputs = 0;
    burst.residual = 0.0;
    if (partial)
      for (int i = collect_q - 63; i < BODY_SAMPLES; i++)
        if (i >= 0)
          collect_body[i] = 0;
    fft_body(collect_body, line.fft_scale, burst.tone_re, burst.tone_im);
    if (!partial) begin
      complete_number = collect_symbol;
      complete_time = $realtime;
    end
    burst.ready_time = $realtime + core_period * real'($urandom_range(fft_delay_max, fft_delay_min));
    // A late burst starts while the next receive symbol is near position 950
    if (fft_late_next && !partial) begin
      burst.ready_time = $realtime + 0.88 * SYMBOL_NS;
      fft_late_next = 0;
      late_burst = burst;
    end
    fft_queue.push_back(burst);
  endfunction

  function automatic void abort_collection();
    if (collect_symbol >= 0 && fft_partial_bursts && collect_q >= 64)
      schedule_burst(1);
    collect_symbol = -1;
  endfunction

  function automatic void check_sample(sample_check_t check);
    int expected;
    expected = model.sample(check.m, check.absolute, check.q, check.position, check.x, check.r);
    if (!check.gap) begin
      samples_checked++;
      if (check.absolute == watch_absolute)
        watch_checked++;
      if (check.q >= 5 && model.last_difference(check.absolute, check.q - 5) == 40000 && model.active_coefficient(5) == 8192)
        wide_difference_cases++;
      if (expected != int'($signed(check.data[15:0])))
        fail($sformatf("sample mismatch at index %0d symbol %0d q %0d: expected %0d got %0d (x %0d r %0d)",
                       check.s, check.m, check.q, expected, $signed(check.data[15:0]), check.x, check.r));
    end
  endfunction

  // Checks the waiting samples that no accepted TONE_HI still holds back, in order
  function automatic void release_samples();
    bit hold;
    while (samples_waiting.size() > 0) begin
      hold = 0;
      foreach (hi_waiting[i])
        if (samples_waiting[0].absolute >= hi_waiting[i] + 2)
          hold = 1;
      if (hold)
        return;
      check_sample(samples_waiting.pop_front());
    end
  endfunction

  // A burst's TONE_HI has left, or will not leave
  function automatic void hi_left(int absolute);
    foreach (hi_waiting[i])
      if (hi_waiting[i] == absolute) begin
        hi_waiting.delete(i);
        break;
      end
    release_samples();
  endfunction

  function automatic void sample_out(int data, bit first, int symbol, bit gap);
    longint s;
    longint candidate;
    int m;
    int q;
    int absolute;
    int latency;
    bit found;
    bit broken;

    samples_out++;
    if (gap)
      samples_flagged++;
    if (gap && !out_last_flagged) begin
      flag_start_symbol = symbol;
      flag_start_time = $realtime;
    end
    if ($realtime >= trace_from && $realtime < trace_to)
      $display("trace %0.3f us: sample symbol %0d first %0d gap %0d data %0d, last index %0d afe index %0d",
               $realtime / 1000.0, symbol, first, gap, $signed(data[15:0]), out_last, afe_next);

    // Find the input pair: the next accepted one, or a resync at transmit position 0
    found = 0;
    broken = 0;
    candidate = out_last + 1;
    while (candidate < afe_next && !h_tx_ok[candidate % HIST])
      candidate++;
    // A flag after exact samples always starts a resynchronized stream
    if (out_last >= 0 && candidate < afe_next && !(gap && !out_last_flagged)) begin
      receive_label(candidate, out_resynchronized, m, q, absolute);
      if (m == symbol && (q == 0) == first)
        found = 1;
    end
    if (!found) begin
      broken = 1;
      for (candidate = out_last + 1; candidate < afe_next && !found; candidate++)
        if (h_tx_ok[candidate % HIST]) begin
          receive_label(candidate, 1, m, q, absolute);
          if (m == symbol && ((!first && h_position[candidate % HIST] == 0) || (first && q == 0)))
            found = 1;
        end
      candidate--;
      if (found && first && out_last >= 0)
        fail($sformatf("output resumes at the boundary of symbol %0d without the resynchronizing sample", symbol));
    end
    if (!found) begin
      fail($sformatf("sample out (symbol %0d first %0d gap %0d) matches no input sample after index %0d",
                     symbol, first, gap, out_last));
      return;
    end
    s = candidate;

    if (broken && !gap && out_last >= 0)
      fail($sformatf("sample lost without gap flag before index %0d (symbol %0d q %0d)", s, m, q));
    if (!broken && out_last_flagged && !gap && q != 0)
      fail($sformatf("gap flag cleared inside a receive symbol at index %0d (symbol %0d q %0d)", s, m, q));
    if (gap && q == 0)
      fail($sformatf("gap flag on a receive boundary at index %0d (symbol %0d)", s, m));
    if (gap && checks_armed && $realtime - disturbance_time > 2.4 * SYMBOL_NS)
      fail($sformatf("gap flag without a gap cause at index %0d (symbol %0d q %0d)", s, m, q));
    if (!h_rx_ok[s % HIST] && !gap)
      fail($sformatf("unflagged sample at index %0d has no accepted receive sample", s));

    // The stream is locked again from a resynchronizing sample on
    if (broken && !first) begin
      out_resynchronized = 1;
      relock_time = h_tx_time[s % HIST];
      lock_seen_time = $realtime;
      foreach (gaps[i])
        if (gaps[i].relock < 0.0) begin
          gaps[i].relock = relock_time;
          gaps[i].relock_seen = $realtime;
          gaps[i].relock_number = h_symbol[s % HIST];
        end
    end
    if (q == 0)
      out_resynchronized = 0;
    if (first && broken && relock_time < unlock_time) begin
      relock_time = h_tx_time[s % HIST];
      lock_seen_time = $realtime;
    end

    begin
      sample_check_t check;
      bit wait_check;
      check.s = s;
      check.m = m;
      check.absolute = absolute;
      check.q = q;
      check.position = h_position[s % HIST];
      check.x = h_x[s % HIST];
      check.r = h_r[s % HIST];
      check.data = data;
      check.gap = gap;
      wait_check = samples_waiting.size() > 0;
      foreach (hi_waiting[i])
        if (absolute >= hi_waiting[i] + 2)
          wait_check = 1;
      if (wait_check) begin
        samples_waiting.push_back(check);
        samples_deferred++;
      end else
        check_sample(check);
    end

    // Latency, with dmt_sample_ready held high since the sample came in
    if (h_rx_ok[s % HIST] && h_rx_time[s % HIST] > sample_ready_low_time) begin
      sample_latency_count++;
      latency = int'($ceil(($realtime - h_rx_time[s % HIST]) / core_period - 0.01));
      if (latency > sample_latency_max)
        sample_latency_max = latency;
    end

    if (measure_on) begin
      if (measure_count == 0)
        measure_first_cycle = core_cycle;
      measure_last_cycle = core_cycle;
      measure_count++;
      if (gap || broken)
        fail($sformatf("gap or lost sample during the throughput measurement at index %0d", s));
    end

    // Receive symbols for the FFT model
    if (first && !gap) begin
      abort_collection();
      collect_symbol = m;
      collect_absolute = absolute;
      collect_q = 0;
      collect_time = $realtime;
    end else if (collect_symbol >= 0) begin
      if (broken || gap || m != collect_symbol || q != collect_q + 1)
        abort_collection();
      else
        collect_q = q;
    end
    if (collect_symbol >= 0 && q >= 64)
      collect_body[q - 64] = $signed(data[15:0]);
    if (collect_symbol >= 0 && q == SYMBOL_SAMPLES - 1) begin
      schedule_burst(0);
      collect_symbol = -1;
    end

    out_last = s;
    out_last_flagged = gap;
    out_last_q = q;
    out_last_label = m;
    out_last_receive_absolute = absolute;
  endfunction

  // What the block must find for burst n at its tone 0. X(n) surely counts when it was sent whole
  // since the last reset and start, and no gap, relock or stale burst after its opening tone
  // freed its slot. It surely does not when it came incomplete, or when one of those surely freed
  // it. Between the two, as near a gap's edges, the bench does not judge the flags.
  function automatic void judge_constellation(tone_burst burst);
    int e;
    int tag;
    int distance;
    real t0;
    real opened;
    real opened_by;
    real done;
    real margin;
    real detection;
    bit stale_between;
    bit repeat_between;
    bit freed;
    bit unsure;
    e = burst.absolute % 64;
    t0 = $realtime;
    margin = 20.0 * core_period;
    detection = 1000.0;
    burst.x_present = 0;
    burst.x_missing = 0;
    burst.x_taken = 0;
    if (x_absolute[e] != burst.absolute || x_number[e] != burst.symbol) begin
      burst.x_missing = 1;
      return;
    end
    tag = x_number[e];
    opened = x_tone0_time[e];
    opened_by = x_open_time[e];
    done = x_done_time[e];
    stale_between = 0;
    repeat_between = 0;
    foreach (started_time[i])
      if (started_time[i] > opened - margin && started_time[i] < t0 - margin) begin
        distance = (burst.symbol - started_number[i] + 16) % 16;
        if (started_time[i] > opened_by + margin && distance >= 8 && distance <= 15)
          stale_between = 1;
        if (distance == 0 && !started_present[i])
          repeat_between = 1;
      end
    freed = opened < last_core_reset_time || opened_by < last_stop_time || stale_between;
    unsure = opened < last_stop_time && !freed;
    // A start frees every slot and drops the rest of the constellation offered at that moment
    if (start_begin >= 0.0 && start_begin < t0) begin
      if (opened < start_begin - margin)
        freed = 1;
      else if (opened <= start_end + margin)
        unsure = 1;
    end
    foreach (gaps[i]) begin
      if (gaps[i].unlock > t0 + margin)
        continue;
      if (gaps[i].unlock > t0 - detection) begin
        unsure = 1;
        continue;
      end
      if (opened_by < gaps[i].unlock - detection) begin
        // Kept at the unlock only for the last receive symbol completed, and then freed at the relock
        if (tag == gaps[i].other_number && tag != gaps[i].complete_number)
          unsure = 1;
        else if (tag != gaps[i].complete_number)
          freed = 1;
        else if (gaps[i].relock >= 0.0 && gaps[i].relock_seen < t0 - margin)
          freed = 1;
        else if (gaps[i].relock >= 0.0 && gaps[i].relock < t0 + margin)
          unsure = 1;
      end else if (opened > gaps[i].unlock + detection && (gaps[i].relock < 0.0 || opened_by < gaps[i].relock - margin)) begin
        // Opened while unlocked: kept at the relock only for its symbol m or m + 1
        if (gaps[i].relock >= 0.0 && gaps[i].relock_seen < t0 - margin) begin
          if (tag != gaps[i].relock_number && tag != (gaps[i].relock_number + 1) % 16)
            freed = 1;
        end else if (gaps[i].relock >= 0.0 && gaps[i].relock < t0 + margin)
          unsure = 1;
      end else if (opened <= gaps[i].unlock + detection
                   || (gaps[i].relock >= 0.0 && opened <= gaps[i].relock_seen + margin))
        unsure = 1;
    end
    if (freed || done < 0.0 || done > t0 + margin || x_next_tone[e] != 64) begin
      burst.x_missing = 1;
      return;
    end
    burst.x_taken = !unsure && !repeat_between && opened_by < t0 - margin;
    burst.x_present = burst.x_taken && done < t0 - margin;
  endfunction

  // A burst that waits for a receive position starts a set number of cycles after that sample
  // has left on dmt_sample
  function automatic bit burst_may_start(tone_burst burst);
    if (burst.start_q < 0)
      return 1;
    if (burst.start_cycle < 0 && (out_last_receive_absolute > burst.absolute + 1
                                  || (out_last_receive_absolute == burst.absolute + 1 && out_last_q >= burst.start_q)))
      burst.start_cycle = core_cycle + burst.start_delay;
    return burst.start_cycle >= 0 && core_cycle >= burst.start_cycle;
  endfunction

  // ---------------------------------------------------------------------------
  // TONE SCOREBOARD
  // ---------------------------------------------------------------------------
  int tones_checked;
  int tones_flagged;
  int tone_latency_max;
  int tone_latency_count;
  longint tone_ready_low_cycle;
  bit tone_backpressure;
  bit tone_latency_strict;
  tone_burst clean_bursts[$];
  real adapt_times[$];
  real last_adapt_time;
  int adapt_events;

  initial begin
    tones_checked = 0;
    tones_flagged = 0;
    tone_latency_max = 0;
    tone_latency_count = 0;
    tone_ready_low_cycle = -100;
    tone_backpressure = 0;
    tone_latency_strict = 0;
    last_adapt_time = -1.0;
    adapt_events = 0;
    dmt_tone_ready = 1;
  end

  function automatic void tone_out(bit [31:0] data, int k, int symbol, bit last, bit gap);
    tone_in_t in;
    tone_burst burst;
    int z_re;
    int z_im;
    int latency;
    bit echo;
    if (tones_in_flight.size() == 0) begin
      fail($sformatf("tone out (index %0d symbol %0d) without a tone in", k, symbol));
      return;
    end
    in = tones_in_flight.pop_front();
    burst = in.burst;
    if (in.k != k || burst.symbol != symbol || (in.k == 511) != last)
      fail($sformatf("tone out index %0d symbol %0d last %0d, expected index %0d symbol %0d",
                     k, symbol, last, in.k, burst.symbol));

    // Only tones that met an empty pipeline with dmt_tone_ready high count
    latency = int'(core_cycle - in.cycle);
    if (in.cycle > tone_ready_low_cycle + 16) begin
      tone_latency_count++;
      if (latency > tone_latency_max)
        tone_latency_max = latency;
      if (tone_latency_strict && latency > 8)
        fail($sformatf("tone latency %0d cycles at index %0d symbol %0d", latency, k, symbol));
    end

    echo = (k >= model.cfg.tone_lo && k <= model.cfg.tone_hi);
    burst.outputs++;

    // Lateness, judged at each echo-band tone's acceptance
    if (echo && !gap && in.past)
      fail($sformatf("burst %0d (symbol %0d): echo-band tone %0d unflagged, accepted once the tail FIR had passed position 192 of the next receive symbol or that symbol is not numbered %0d",
                     burst.absolute, symbol, k, (symbol + 1) % 16));
    if (echo && !gap && burst.echo_flag_seen)
      fail($sformatf("burst %0d (symbol %0d): echo-band tone %0d unflagged after a flagged one", burst.absolute, symbol, k));
    if (echo && gap && in.early && late_strict && !burst.echo_flag_seen && burst.x_present && !burst.partial
        && disturbance_time < burst.collect_time)
      fail($sformatf("burst %0d (symbol %0d): echo-band tone %0d flagged, accepted before position 188 of the next receive symbol",
                     burst.absolute, symbol, k));
    if (echo && !gap && !(x_whole(burst.absolute) && x_number[burst.absolute % 64] == symbol))
      fail($sformatf("burst %0d (symbol %0d): echo-band tone %0d computed, but the constellation of its transmit symbol was not sent whole",
                     burst.absolute, symbol, k));
    if (echo && gap)
      burst.echo_flag_seen = 1;

    if (gap) begin
      tones_flagged++;
      burst.flagged++;
    end else begin
      tones_checked++;
      model.tone(burst.absolute, k, burst.tone_re[k], burst.tone_im[k], z_re, z_im);
      if (echo) begin
        burst.echo_clean++;
        burst.residual += real'(z_re) * real'(z_re) + real'(z_im) * real'(z_im);
      end
      if (z_re != $signed(data[15:0]) || z_im != $signed(data[31:16])) begin
        fail($sformatf("tone mismatch symbol %0d index %0d: expected (%0d, %0d) got (%0d, %0d), Y (%0d, %0d)",
                       symbol, k, z_re, z_im, $signed(data[15:0]), $signed(data[31:16]),
                       burst.tone_re[k], burst.tone_im[k]));
        // Name the constellation that the block used, if it is another one that was sent
        if (echo && !burst.echo_mismatch) begin
          burst.echo_mismatch = 1;
          for (int other = burst.absolute - 8; other <= burst.absolute + 2; other++)
            if (other != burst.absolute && other >= 0 && model.has_constellation(other)) begin
              int other_re;
              int other_im;
              model.tone_value(other, k, burst.tone_re[k], burst.tone_im[k], other_re, other_im);
              if (other_re == $signed(data[15:0]) && other_im == $signed(data[31:16]))
                fail($sformatf("burst %0d (symbol %0d): tone %0d computed with the constellation of transmit symbol %0d (number %0d)",
                               burst.absolute, symbol, k, other, x_number[other % 64]));
            end
        end
      end
    end

    // Adaptation decision after the last echo-band tone
    // The slot of an unadapted burst is free at its end, so a tone 0 waiting for one goes in
    if (k == model.cfg.tone_hi && burst.x_taken && burst.echo_clean != model.cfg.tone_hi - model.cfg.tone_lo + 1) begin
      release_check_cycle = core_cycle + 16;
      release_burst = burst;
    end

    if (k == model.cfg.tone_hi && burst.echo_clean == model.cfg.tone_hi - model.cfg.tone_lo + 1) begin
      model.adapt(symbol, burst.absolute);
      if (model.cfg.circ_adapt || model.cfg.tail_adapt) begin
        last_adapt_time = $realtime;
        adapt_events++;
      end
      burst.residual = burst.residual / real'(model.cfg.tone_hi - model.cfg.tone_lo + 1);
      clean_bursts.push_back(burst);
    end
    if (k == model.cfg.tone_hi)
      hi_left(burst.absolute);

    if (last) begin
      last_burst_done = burst;
      if (trace_bursts)
        $display("%0.3f us: burst %0d symbol %0d, %0d flagged, %0d past, %0d early, partial %0d late %0d x_present %0d x_missing %0d x_taken %0d",
                 $realtime / 1000.0, burst.absolute, symbol, burst.flagged, burst.past_tones, burst.early_tones,
                 burst.partial, burst.late, burst.x_present, burst.x_missing, burst.x_taken);
      if ($realtime >= trace_from && $realtime < trace_to)
        $display("trace %0.3f us: burst symbol %0d absolute %0d, %0d flagged, partial %0d late %0d x_present %0d",
                 $realtime / 1000.0, symbol, burst.absolute, burst.flagged, burst.partial, burst.late, burst.x_present);
      if (burst.x_missing && burst.flagged != 512)
        fail($sformatf("burst of symbol %0d without its constellation has unflagged tones", symbol));
      if (burst.partial && burst.flagged != 512)
        fail($sformatf("burst of incomplete receive symbol %0d has unflagged tones", symbol));
      // A framing error on the next sample leaves this symbol complete, so only lateness can flag tones
      if (burst.absolute == framing_boundary_absolute && !burst.partial && burst.x_present
          && burst.flagged > model.cfg.tone_hi - model.cfg.tone_lo + 1)
        fail($sformatf("burst of symbol %0d, complete before a framing error at its end, has %0d flagged tones",
                       symbol, burst.flagged));
      if (!burst.partial && burst.x_present && !burst.late && burst.flagged != 0 && burst.outputs == 512
          && checks_armed && disturbance_time < burst.collect_time)
        fail($sformatf("burst of symbol %0d flagged (%0d tones) with no gap cause", symbol, burst.flagged));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // CORE CLOCK PORTS
  // ---------------------------------------------------------------------------
  always @(posedge core_clk) begin
    core_cycle++;
    if (checks_armed && !core_rst_n
        && (dmt_sample_valid || dmt_tone_valid || dmt_fft_ready || tx_tone_ready))
      fail("core port valid or ready high while core_rst_n is asserted");

    if (judging && dmt_sample_valid && dmt_sample_ready)
      sample_out(dmt_sample_data, dmt_sample_first, dmt_sample_symbol, dmt_sample_gap);
    if (judging && dmt_tone_valid && dmt_tone_ready)
      tone_out(dmt_tone_data, dmt_tone_index, dmt_tone_symbol, dmt_tone_last, dmt_tone_gap);

    // Transmit constellations
    if (tx_tone_valid && tx_ready_check && !tx_tone_ready && checks_armed) begin
      tx_ready_misses++;
      if (tx_ready_misses <= 3)
        fail($sformatf("tx_tone_ready low for symbol %0d tone %0d near the transmit boundary",
                       tx_current.number, tx_tone));
    end
    if (core_cycle == release_check_cycle && tx_tone_valid && tx_tone <= FIRST_TONE + 3 && tx_wait_cycles > 24 && checks_armed)
      fail($sformatf("tx_tone_ready still low for the opening tone of transmit symbol %0d after burst %0d (symbol %0d) ended unadapted",
                     tx_current.absolute, release_burst.absolute, release_burst.symbol));
    if (tx_tone_valid && !tx_tone_ready) begin
      tx_wait_cycles++;
      if (tx_wait_cycles > tx_wait_longest)
        tx_wait_longest = tx_wait_cycles;
    end else
      tx_wait_cycles = 0;
    if (judging && tx_tone_valid && tx_tone_ready) begin
      model.constellation(tx_current.absolute, tx_tone, tx_current.const_re[tx_tone], tx_current.const_im[tx_tone]);
      constellation_tone(tx_current, tx_tone);
      if (tx_tone == LAST_TONE) begin
        tx_current = null;
        tx_tone = FIRST_TONE;
      end else
        tx_tone++;
    end

    // FFT tones
    if (judging && dmt_fft_valid && dmt_fft_ready) begin
      tone_in_t in;
      int next;
      int next_number;
      in.burst = fft_current;
      in.k = fft_tone;
      in.cycle = core_cycle;
      in.past = 0;
      in.early = 0;
      if (fft_tone == 0) begin
        fft_current.tone0_time = $realtime;
        judge_constellation(fft_current);
        started_time.push_back($realtime);
        started_number.push_back(fft_current.symbol);
        started_present.push_back(fft_current.x_present);
        if (started_time.size() > 8) begin
          void'(started_time.pop_front());
          void'(started_number.pop_front());
          void'(started_present.pop_front());
        end
      end
      // Where the tail FIR stands, from the last sample out. It has started a sample or two
      // beyond, and more under output backpressure.
      next = fft_current.absolute + 1;
      next_number = (fft_current.symbol + 1) % 16;
      if (fft_tone >= model.cfg.tone_lo && fft_tone <= model.cfg.tone_hi) begin
        in.past = out_last_receive_absolute >= next && out_last_q < 1080
                  && (out_last_q >= 192 || out_last_label != next_number);
        in.early = (out_last_receive_absolute == fft_current.absolute && absolute_number[next % 64] == next_number)
                   || (out_last_receive_absolute == next && out_last_q < 188 && out_last_label == next_number);
        if (!((out_last_receive_absolute == fft_current.absolute && absolute_number[next % 64] == next_number)
              || (out_last_receive_absolute == next && out_last_q < 150 && out_last_label == next_number)))
          fft_current.late = 1;
      end
      fft_current.past_tones += in.past;
      fft_current.early_tones += in.early;
      tones_in_flight.push_back(in);
      if (fft_tone == model.cfg.tone_hi)
        hi_waiting.push_back(fft_current.absolute);
      if (tone_stall_tone >= 0 && fft_tone == tone_stall_tone) begin
        tone_stall_until = $realtime + tone_stall_ns;
        tone_stall_tone = -1;
        stall_burst = fft_current;
      end
      if (fft_tone == 511) begin
        fft_current = null;
        fft_tone = 0;
      end else
        fft_tone++;
    end
  end

  always @(negedge core_clk) begin
    // Transmitter
    if (tx_restart) begin
      tx_tone = FIRST_TONE;
      tx_restart = 0;
    end
    if (tx_current == null) begin
      while (tx_queue.size() > 0 && tx_queue[0].absolute + 1 < afe_current_absolute)
        void'(tx_queue.pop_front());
      if (tx_queue.size() > 0 && (!tx_late_mode || (fft_current != null && fft_tone < 40))
) begin
        tx_current = tx_queue.pop_front();
        tx_tone = (tx_current.absolute == tx_single_absolute) ? LAST_TONE : FIRST_TONE;
      end
    end
    // Nested, since the coverage build of the bench does not short-circuit a null test
    tx_tone_valid = 0;
    if (tx_current != null) begin
      if (tx_current.absolute == tx_hold_absolute && tx_tone == tx_hold_at && fft_current != null)
        if (fft_current.absolute == tx_hold_burst && fft_tone >= tx_hold_tone)
          tx_hold_absolute = -1;
      tx_tone_valid = !(tx_current.absolute == tx_hold_absolute && tx_tone == tx_hold_at);
    end
    if (tx_current != null) begin
      tx_tone_data = {tx_current.const_im[tx_tone][15:0], tx_current.const_re[tx_tone][15:0]};
      tx_tone_index = tx_tone[5:0];
      tx_tone_symbol = tx_current.number[3:0];
      tx_tone_last = (tx_tone == LAST_TONE);
    end

    // FFT tone source
    if (fft_current == null && fft_queue.size() > 0 && $realtime >= fft_queue[0].ready_time && burst_may_start(fft_queue[0])) begin
      fft_current = fft_queue.pop_front();
      fft_tone = 0;
    end
    dmt_fft_valid = (fft_current != null) && !(fft_gappy && $urandom_range(3) == 0);
    if (fft_current != null) begin
      dmt_fft_data = {fft_current.tone_im[fft_tone][15:0], fft_current.tone_re[fft_tone][15:0]};
      dmt_fft_index = fft_tone[8:0];
      dmt_fft_symbol = fft_current.symbol[3:0];
      dmt_fft_last = (fft_tone == 511);
    end

    // Output readies
    if (sample_backpressure)
      dmt_sample_ready = 0;
    else
      dmt_sample_ready = 1;
    if (!dmt_sample_ready)
      sample_ready_low_time = $realtime + core_period;
    dmt_tone_ready = !(tone_backpressure && $urandom_range(2) == 0) && $realtime >= tone_stall_until;
    if (!dmt_tone_ready)
      tone_ready_low_cycle = core_cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // APB MASTER
  // ---------------------------------------------------------------------------
  bit apb_busy;
  bit apb_abort;

  initial begin
    apb_busy = 0;
    apb_abort = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    apb_pstrb = 0;
  end

  always @(posedge apb_clk)
    if (checks_armed && !apb_rst_n && apb_pready)
      fail("apb_pready high while apb_rst_n is asserted");

  // Sampled before the edge, so an APB reset asserted inside an access cycle is judged with the
  // values that it left on the outputs
  always @(posedge apb_clk)
    if (checks_armed && !test_mode && !apb_pready && (apb_prdata != 32'h0 || apb_pslverr))
      fail($sformatf("PRDATA 0x%08h, PSLVERR %0d while apb_pready is low", apb_prdata, apb_pslverr));

  task automatic apb_lock();
    while (apb_busy)
      @(negedge apb_clk);
    apb_busy = 1;
  endtask

  // One access. done is clear when an APB reset cut it off. A chained access leaves PSEL high,
  // so that the next one, called with setup_now, has its setup phase in the very next cycle.
  // PWDATA carries no meaning on a read, so a read drives a random value there.
  task automatic apb_access(input bit [11:0] address, input bit write, input bit [31:0] wdata, input bit [3:0] strobe,
                            output bit [31:0] rdata, output bit slverr, output bit done,
                            input bit locked = 0, input bit setup_now = 0, input bit chain = 0);
    int waited;
    if (!locked)
      apb_lock();
    if (!setup_now)
      @(negedge apb_clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? wdata : $urandom();
    apb_pstrb = write ? strobe : 4'h0;
    @(negedge apb_clk);
    apb_penable = 1;
    done = 0;
    rdata = 0;
    slverr = 0;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_abort)
        break;
      if (apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        done = 1;
        break;
      end
      waited++;
      if (waited > 20000) begin
        fail($sformatf("APB access to 0x%03h hangs", address));
        break;
      end
    end
    @(negedge apb_clk);
    if (!chain || !done) begin
      apb_psel = 0;
      apb_penable = 0;
    end
    if (!locked)
      apb_busy = 0;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data, input bit expect_error = 0);
    bit [31:0] rdata;
    bit slverr;
    bit done;
    apb_access(address, 1, data, 4'hF, rdata, slverr, done);
    if (done && slverr != expect_error)
      fail($sformatf("APB write 0x%08h to 0x%03h: PSLVERR %0d, expected %0d", data, address, slverr, expect_error));
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data, input bit expect_error = 0);
    bit slverr;
    bit done;
    apb_access(address, 0, 0, 4'h0, data, slverr, done);
    if (done && slverr != expect_error)
      fail($sformatf("APB read of 0x%03h: PSLVERR %0d, expected %0d", address, slverr, expect_error));
  endtask

  task automatic apb_check(input bit [11:0] address, input bit [31:0] expected, input string what);
    bit [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read 0x%08h at 0x%03h, expected 0x%08h", what, data, address, expected));
  endtask

  task automatic read_status(output bit [31:0] status);
    apb_read(ADDR_STATUS, status);
  endtask

  // ---------------------------------------------------------------------------
  // CONTROL SEQUENCES
  // ---------------------------------------------------------------------------
  task automatic wait_running(input bit value);
    bit [31:0] status;
    real start;
    start = $realtime;
    // A stop waits for a running update, up to about 22,000 cycles
    do
      read_status(status);
    while (status[0] != value && $realtime - start < 1.5 * SYMBOL_NS);
    if (status[0] != value)
      fail($sformatf("STATUS.RUNNING did not become %0d", value));
  endtask

  task automatic core_stop();
    disturb();
    last_stop_time = $realtime;
    mark_unlock();
    if (reg_control[0])
      model.stop_written();
    reg_control[0] = 0;
    apb_write(ADDR_CONTROL, reg_control);
    wait_running(0);
    disturb();
  endtask

  task automatic core_start();
    disturb();
    model.set_config(register_config());
    reg_control[0] = 1;
    start_begin = $realtime;
    start_end = $realtime + SYMBOL_NS;
    apb_write(ADDR_CONTROL, reg_control);
    wait_running(1);
    start_end = $realtime;
    disturb();
  endtask

  task automatic core_restart(input real stopped_ns);
    core_stop();
    new_afe_phase();
    #(stopped_ns);
    core_start();
    core_restarts++;
    bench_gaps++;
  endtask

  task automatic write_config(input int offset, input int tone_lo, input int tone_hi,
                              input int circ_shift, input int tail_shift, input int err_shift,
                              input bit circ_adapt, input bit tail_adapt);
    bit [31:0] control;
    control = reg_control;
    control[2:1] = {tail_adapt, circ_adapt};
    write_register(ADDR_TONE_RANGE, {18'h0, tone_hi[5:0], 2'b00, tone_lo[5:0]}, reg_tone_range);
    write_register(ADDR_OFFSET, offset, reg_offset);
    write_register(ADDR_STEP, {12'h0, err_shift[3:0], 3'd0, tail_shift[4:0], 3'd0, circ_shift[4:0]}, reg_step);
    write_register(ADDR_CONTROL, control, reg_control);
  endtask

  // The bench's copy follows only writes that the block accepted
  task automatic write_register(input bit [11:0] address, input bit [31:0] value, inout bit [31:0] copy);
    bit [31:0] rdata;
    bit slverr;
    bit done;
    apb_access(address, 1, value, 4'hF, rdata, slverr, done);
    if (done && !slverr)
      copy = value;
    else
      fail($sformatf("APB write 0x%08h to 0x%03h: PSLVERR %0d done %0d", value, address, slverr, done));
  endtask

  task automatic afe_clock_stop(input real stopped_ns);
    bit [31:0] status;
    disturb();
    @(negedge afe_clk);
    afe_clock_run = 0;
    mark_unlock();
    #(stopped_ns);
    if (stopped_ns > 400.0)
      model.afe_clock_lost(reg_control[0], 0);
    if (stopped_ns > 1000.0) begin
      read_status(status);
      if (status[4])
        fail("STATUS.AFE_CLOCK set while afe_clk is stopped");
      if (!status[3])
        fail("STATUS.GAP clear while afe_clk is stopped");
    end
    new_afe_phase();
    afe_clock_run = 1;
    afe_restarts++;
    bench_gaps++;
    disturb();
  endtask

  task automatic core_reset_pulse(input real length_ns, input bit access_after = 1);
    @(negedge core_clk);
    #1;
    disturb();
    core_rst_n = 0;
    // Tones in flight are lost, so no waiting TONE_HI leaves; the samples that waited are checked
    // against the model as it stands before the reset
    hi_waiting.delete();
    release_samples();
    model.core_reset_asserted();
    model.core_reset();
    model.set_config(register_config());
    tones_in_flight.delete();
    tx_restart = !tx_keep_tone;
    last_core_reset_time = $realtime;
    mark_unlock();
    #(length_ns);
    @(negedge core_clk);
    if (access_after) begin
      // A tone and a constellation wait in the first cycle after the reset
      if (fft_current == null) begin
        collect_symbol = (out_last_receive_absolute >= 0) ? (out_last_receive_absolute % 16) : 0;
        collect_absolute = out_last_receive_absolute;
        collect_q = 1087;
        collect_time = $realtime;
        schedule_burst(1);
        fft_queue[fft_queue.size() - 1].ready_time = 0.0;
        fft_current = fft_queue.pop_back();
        fft_tone = 0;
        collect_symbol = -1;
      end
      dmt_fft_valid = 1;
      dmt_fft_data = {fft_current.tone_im[fft_tone][15:0], fft_current.tone_re[fft_tone][15:0]};
      dmt_fft_index = fft_tone[8:0];
      dmt_fft_symbol = fft_current.symbol[3:0];
      dmt_fft_last = (fft_tone == 511);
    end
    #0.5;
    core_rst_n = 1;
    disturb();
    bench_gaps++;
  endtask

  // With number_move 0 or more, the AFE starts a new transmit symbol on its next sample after the
  // one that waits at the release, numbered number_move + 1 after the one that the reset cut.
  task automatic afe_reset_pulse(input real length_ns, input int number_move = -1);
    @(negedge afe_clk);
    #1;
    disturb();
    afe_rst_n = 0;
    mark_unlock();
    model.afe_reset_asserted();
    #(length_ns);
    // A sample pair waits in the first cycle after the reset
    afe_force_slot = 1;
    new_afe_phase();
    if (afe_clock_run)
      @(negedge afe_clk);
    #0.5;
    afe_rst_n = 1;
    disturb();
    bench_gaps++;
    if (number_move >= 0) begin
      @(negedge afe_clk);
      afe_number_move = number_move;
    end
  endtask

  // The reset takes the register file back to its reset values and stops the core
  task automatic apb_reset_pulse(input real length_ns, input bit access_after = 1);
    bit [31:0] data;
    bit slverr;
    bit done;
    disturb();
    last_stop_time = $realtime;
    mark_unlock();
    apb_abort = 1;
    apb_rst_n = 0;
    registers_to_reset();
    model.apb_reset(6'h00);
    #(length_ns);
    @(negedge apb_clk);
    apb_abort = 0;
    if (access_after) begin
      apb_lock();
      #0.5;
      apb_rst_n = 1;
      apb_access(ADDR_ID, 0, 0, 0, data, slverr, done, 1, 1);
      apb_busy = 0;
      if (!done || slverr || data != {24'h5EC000, 8'(LANES)})
        fail($sformatf("ID read in the first cycle after the APB reset: 0x%08h PSLVERR %0d", data, slverr));
    end else begin
      #0.5;
      apb_rst_n = 1;
    end
    // STATUS shows the core again only after its synchronizers have refilled
    repeat (4)
      @(negedge apb_clk);
    if (!core_rst_n)
      model.core_reset_asserted();
    if (!afe_rst_n)
      model.afe_reset_asserted();
    disturb();
    bench_gaps++;
  endtask

  // The first pulse lets each reset synchronizer release once, so that the second gives every
  // asynchronous reset net a falling edge whatever the start state.
  task automatic power_up(input real length_ns, input bit apb_first = 0);
    #1;
    core_rst_n = 0;
    afe_rst_n = 0;
    apb_rst_n = 0;
    #(length_ns);
    core_rst_n = 1;
    afe_rst_n = 1;
    apb_rst_n = 1;
    #100;
    core_rst_n = 0;
    afe_rst_n = 0;
    apb_rst_n = 0;
    #1;
    judging = 1;
    #(length_ns - 1.0);
    if (apb_first) begin
      apb_rst_n = 1;
      #100;
      afe_rst_n = 1;
      #100;
      core_rst_n = 1;
    end else begin
      core_rst_n = 1;
      #(real'($urandom_range(40)));
      afe_rst_n = 1;
      #(real'($urandom_range(40)));
      apb_rst_n = 1;
    end
    repeat (4)
      @(negedge apb_clk);
    model.apb_reset(apb_first ? (CAUSE_CORE_RESET | CAUSE_AFE_RESET) : 6'h00);
    checks_armed = 1;
  endtask

  task automatic check_registers_at_reset();
    apb_check(ADDR_ID, {24'h5EC000, 8'(LANES)}, "ID");
    apb_check(ADDR_CONTROL, 32'h0, "CONTROL reset value");
    apb_check(ADDR_TONE_RANGE, 32'h3F06, "TONE_RANGE reset value");
    apb_check(ADDR_OFFSET, 32'd256, "OFFSET reset value");
    apb_check(ADDR_STEP, 32'h0004_100C, "STEP reset value");
    apb_check(ADDR_MEM_ADDR, 32'h0, "MEM_ADDR reset value");
    apb_check(ADDR_GAP_CAUSE, {26'd0, model.gap_cause}, "GAP_CAUSE reset value");
  endtask

  // GAP_CAUSE against the model. The bits read are then cleared, so that a cause arriving
  // between the read and the write stays for the next check. Unexpected bits are cleared at
  // once, so that every later check sees only causes that came after it.
  task automatic check_gap_cause(input string when, input bit clear = 1);
    bit [31:0] data;
    bit [5:0] unexpected;
    apb_read(ADDR_GAP_CAUSE, data);
    if (data !== {26'd0, model.gap_cause}) begin
      fail($sformatf("GAP_CAUSE %s: read 0x%08h (%s), expected %s", when, data, cause_names(data[5:0]),
                     cause_names(model.gap_cause)));
      unexpected = data[5:0] & ~model.gap_cause;
      model.gap_cause &= data[5:0];
      if (unexpected != 6'h00)
        apb_write(ADDR_GAP_CAUSE, unexpected);
    end
    if (clear && model.gap_cause != 6'h00)
      clear_gap_cause(model.gap_cause);
  endtask

  task automatic clear_gap_cause(input bit [31:0] value);
    apb_write(ADDR_GAP_CAUSE, value);
    model.gap_cause_write(value, 4'hF);
  endtask

  task automatic restart_afe_clock();
    new_afe_phase();
    afe_clock_run = 1;
    afe_restarts++;
    disturb();
  endtask

  // The table goes in as one burst of back-to-back transfers, so each write but the first
  // meets the core port still busy with the one before.
  task automatic load_sine();
    bit [31:0] rdata;
    bit slverr;
    bit done;
    apb_write(ADDR_MEM_ADDR, SELECT_SINE << 12);
    apb_lock();
    for (int i = 0; i < SINE_WORDS; i++) begin
      apb_access(ADDR_MEM_DATA, 1, model.sine[i], 4'hF, rdata, slverr, done, 1, i > 0, i < SINE_WORDS - 1);
      if (!done || slverr)
        fail($sformatf("sine_tab load, word %0d: PSLVERR %0d done %0d", i, slverr, done));
    end
    apb_busy = 0;
  endtask

  task automatic check_sine(input int ambiguous = -1, input int other_value = 0);
    bit [31:0] data;
    apb_write(ADDR_MEM_ADDR, SELECT_SINE << 12);
    for (int i = 0; i < SINE_WORDS; i++) begin
      apb_read(ADDR_MEM_DATA, data);
      if (i == ambiguous && data == other_value)
        model.sine[i] = other_value;
      else if (data != model.sine[i])
        fail($sformatf("sine_tab word %0d reads 0x%08h, expected 0x%08h", i, data, model.sine[i]));
    end
  endtask

  task automatic check_configuration(input string when);
    apb_check(ADDR_CONTROL, reg_control, {"CONTROL ", when});
    apb_check(ADDR_TONE_RANGE, reg_tone_range, {"TONE_RANGE ", when});
    apb_check(ADDR_OFFSET, reg_offset, {"OFFSET ", when});
    apb_check(ADDR_STEP, reg_step, {"STEP ", when});
  endtask

  task automatic read_sine_chained(input int first, input int count);
    bit [31:0] data;
    bit slverr;
    bit done;
    apb_write(ADDR_MEM_ADDR, (SELECT_SINE << 12) | first);
    apb_lock();
    for (int i = 0; i < count; i++) begin
      apb_access(ADDR_MEM_DATA, 0, 0, 4'h0, data, slverr, done, 1, i > 0, i < count - 1);
      if (!done || slverr || data != model.sine[(first + i) % SINE_WORDS])
        fail($sformatf("back-to-back read of sine_tab word %0d: 0x%08h PSLVERR %0d done %0d, expected 0x%08h",
                       first + i, data, slverr, done, model.sine[(first + i) % SINE_WORDS]));
    end
    apb_busy = 0;
  endtask

  task automatic read_echo_chained(input int first, input int count);
    bit [31:0] data;
    bit slverr;
    bit done;
    apb_lock();
    for (int i = 0; i < count; i++) begin
      apb_access(ADDR_MEM_DATA, 0, 0, 4'h0, data, slverr, done, 1, i > 0, i < count - 1);
      if (!done || slverr || data != model.echo_re[first + i])
        fail($sformatf("back-to-back read of echo_tap word %0d: 0x%08h PSLVERR %0d done %0d, model 0x%08h",
                       first + i, data, slverr, done, model.echo_re[first + i]));
    end
    apb_busy = 0;
  endtask

  task automatic check_echo_taps(input int first, input int last);
    bit [31:0] low;
    bit [31:0] high;
    apb_write(ADDR_MEM_ADDR, (SELECT_ECHO << 12) | first);
    for (int k = first; k <= last; k++) begin
      apb_read(ADDR_MEM_DATA, low);
      apb_read(ADDR_MEM_RDATA_HIGH, high);
      if (low != model.echo_re[k] || high != model.echo_im[k])
        fail($sformatf("echo_tap %0d reads (0x%08h, 0x%08h), model (0x%08h, 0x%08h)",
                       k, low, high, model.echo_re[k], model.echo_im[k]));
    end
  endtask

  task automatic check_tail_taps();
    bit [31:0] data;
    apb_write(ADDR_MEM_ADDR, SELECT_TAIL << 12);
    for (int j = 0; j < TAPS; j++) begin
      apb_read(ADDR_MEM_DATA, data);
      if (data != model.tail[j])
        fail($sformatf("tail_coef %0d reads 0x%08h, model 0x%08h", j, data, model.tail[j]));
    end
  endtask

  task automatic check_counts(input int gaps_at_least);
    bit [31:0] counts;
    apb_read(ADDR_COUNTS, counts);
    if (counts[31:16] != model.adapted_bursts)
      fail($sformatf("COUNTS adapted bursts %0d, model %0d", counts[31:16], model.adapted_bursts));
    if (counts[15:0] < gaps_at_least)
      fail($sformatf("COUNTS gaps %0d, at least %0d gap causes were made", counts[15:0], gaps_at_least));
  endtask

  task automatic start_system(input real reset_ns, input int offset, input int tone_lo, input int tone_hi,
                              input int circ_shift, input int tail_shift, input int err_shift,
                              input bit circ_adapt, input bit tail_adapt);
    power_up(reset_ns);
    check_registers_at_reset();
    write_config(offset, tone_lo, tone_hi, circ_shift, tail_shift, err_shift, circ_adapt, tail_adapt);
    core_start();
    load_sine();
  endtask

  task automatic wait_symbols(input real symbols);
    #(symbols * SYMBOL_NS);
  endtask

  // Wait for the first sample of the next transmit symbol to leave the AFE model
  task automatic wait_transmit_boundary();
    int absolute;
    absolute = afe_current_absolute;
    wait (afe_current_absolute != absolute);
  endtask

  // Wait until samples flow again after a gap
  task automatic wait_resync();
    int count;
    real start;
    count = samples_out;
    start = $realtime;
    while (samples_out <= count + 4 && $realtime - start < 3.0 * SYMBOL_NS)
      #1000;
    if (samples_out <= count + 4)
      fail("no samples after a gap");
  endtask

  // ---------------------------------------------------------------------------
  // FIGURES AND CHECKS
  // ---------------------------------------------------------------------------
  real workload_residual_first;
  real workload_residual_last;

  function automatic void print_latency_figures();
    if (sample_latency_count > 0)
      $display("FIGURE sample_latency %0d", sample_latency_max);
    if (tone_latency_count > 0)
      $display("FIGURE tone_latency %0d", tone_latency_max);
  endfunction

  function automatic void check_traffic(input int min_samples, input int min_tones);
    if (samples_checked < min_samples)
      fail($sformatf("only %0d samples checked against the model", samples_checked));
    if (tones_checked < min_tones)
      fail($sformatf("only %0d tones checked against the model", tones_checked));
  endfunction

  task automatic check_residual_falls();
    real first;
    real last;
    int n;
    n = clean_bursts.size();
    if (n < 6) begin
      fail($sformatf("only %0d adapted bursts", n));
      return;
    end
    first = clean_bursts[0].residual;
    last = (clean_bursts[n - 1].residual + clean_bursts[n - 2].residual + clean_bursts[n - 3].residual) / 3.0;
    $display("residual echo on the echo band: first adapted burst %0.1f dB, last three %0.1f dB",
             10.0 * $log10(first + 1.0), 10.0 * $log10(last + 1.0));
    if (last * 4.0 > first)
      fail("residual echo did not fall by 6 dB");
  endtask

  task automatic read_update_cycles(output int largest);
    bit [31:0] data;
    apb_read(ADDR_UPDATE_CYCLES, data);
    largest = data[15:0];
    if (adapt_events > 0 && (data[15:0] == 0 || data[31:16] == 0 || data[31:16] > data[15:0]))
      fail($sformatf("UPDATE_CYCLES 0x%08h after %0d adapted bursts", data, adapt_events));
    if (data[15:0] > 24192)
      fail($sformatf("update takes %0d cycles, past the 896-sample window before the swap", data[15:0]));
  endtask

  // ---------------------------------------------------------------------------
  // TESTS
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    int update_cycles;
    int clean_before;
    start_system(200.0, 256, 6, 63, 0, 7, 2, 1, 1);
    wait_symbols(5.0);
    check_gap_cause("in steady traffic");
    for (int cluster = 0; cluster < 2; cluster++) begin
      for (int i = 0; i < 11; i++) begin
        core_restart(real'($urandom_range(4000, 500)));
        check_gap_cause("after a core stop");
        #(real'($urandom_range(6000, 1500)));
        afe_clock_stop(real'($urandom_range(4000, 1200)));
        check_gap_cause("after an afe_clk stop");
        #(real'($urandom_range(6000, 1500)));
      end
      wait_symbols(4.5);
      check_gap_cause("after a cluster of stops");
    end

    // A stop of several symbols leaves stale constellations in both slots
    note("long core stop");
    clean_before = clean_bursts.size();
    core_restart(3.2 * SYMBOL_NS);
    check_gap_cause("after a stop of 3.2 symbols");
    wait_symbols(5.0);
    if (clean_bursts.size() == clean_before)
      fail("no exact burst after a stop of several symbols");
    check_residual_falls();
    read_update_cycles(update_cycles);
    check_counts(bench_gaps);

    // Final taps against the model, adaptation off
    core_stop();
    reg_control[2:1] = 2'b00;
    apb_write(ADDR_CONTROL, reg_control);
    core_start();
    core_restarts++;
    check_gap_cause("after the last stop");
    check_echo_taps(0, 63);
    check_tail_taps();
    check_traffic(8000, 4000);
    $display("FIGURE update_cycles %0d", update_cycles);
    $display("FIGURE core_restarts %0d", core_restarts);
    $display("FIGURE afe_restarts %0d", afe_restarts);
    if (core_restarts < 20 || afe_restarts < 20)
      fail("fewer than 20 restarts of a clock");
  endtask

  task automatic test_throughput();
    bit [31:0] counts_before;
    bit [31:0] counts_after;
    int drops_before;
    start_system(200.0, 256, 6, 63, 0, 7, 2, 1, 1);
    // Measure from the first exact receive boundary
    wait (samples_checked > 0);
    apb_read(ADDR_COUNTS, counts_before);
    drops_before = afe_drops;
    measure_on = 1;
    wait (measure_count >= 1100);
    measure_on = 0;
    wait_symbols(0.8);
    apb_read(ADDR_COUNTS, counts_after);
    if (counts_after[15:0] != counts_before[15:0])
      fail("gap counted during the throughput measurement");
    if (afe_drops != drops_before)
      fail("AFE samples dropped during the throughput measurement");
    check_traffic(1000, 500);
    if (sample_latency_max > 60)
      fail($sformatf("sample latency %0d at line rate, over 60 cycles", sample_latency_max));
    $display("FIGURE sample_cycles %0.3f", real'(measure_last_cycle - measure_first_cycle) / real'(measure_count - 1));
  endtask

  task automatic test_core_reset();
    bit [31:0] data;
    start_system(200.0, 256, 6, 63, 0, 7, 2, 1, 1);
    for (int i = 0; i < 2; i++) begin
      wait_symbols(2.3 + 0.37 * i);
      core_reset_pulse(200.0 + 60.0 * i);
      wait_running(1);
      #3000;
      check_counts(0);
      check_gap_cause("after a core reset alone");
      check_echo_taps(0, 63);
      check_tail_taps();
      core_restarts++;
    end
    wait_symbols(3.0);
    check_counts(0);
    check_traffic(3000, 2000);
  endtask

  task automatic test_afe_reset();
    start_system(200.0, 256, 6, 63, 0, 7, 2, 1, 1);
    for (int i = 0; i < 2; i++) begin
      wait_symbols(2.2 + 0.41 * i);
      check_gap_cause("before an AFE reset");
      afe_reset_pulse(200.0 + 50.0 * i);
    end
    wait_symbols(3.5);
    check_gap_cause("after an AFE reset alone");
    check_echo_taps(0, 63);
    check_counts(2);
    check_traffic(3000, 2000);
  endtask

  task automatic test_apb_reset();
    bit [31:0] data;
    bit slverr;
    bit done;
    start_system(200.0, 256, 6, 63, 0, 7, 2, 1, 1);
    wait_symbols(2.3);

    // Reset alone in mid-traffic, an ID read in the first cycle after it
    apb_reset_pulse(200.0);
    check_registers_at_reset();
    wait_running(0);
    check_gap_cause("after the stop that an APB reset made");
    // The next start copies the reset values
    core_start();
    wait_symbols(1.5);
    check_echo_taps(0, 63);

    // Reset during an indirect sine_tab write of a different value
    apb_write(ADDR_MEM_ADDR, (SELECT_SINE << 12) | 100);
    fork
      begin
        apb_access(ADDR_MEM_DATA, 1, 32'h0000_1234, 4'hF, data, slverr, done);
      end
      begin
        repeat (3)
          @(negedge apb_clk);
        #3;
        apb_reset_pulse(RESET_NS, 0);
      end
    join
    wait_running(0);
    check_gap_cause("after an APB reset during an indirect write");
    write_config(256, 6, 63, 0, 7, 2, 1, 1);
    core_start();
    check_sine(100, 32'h1234);
    apb_write(ADDR_MEM_ADDR, (SELECT_SINE << 12) | 100);
    apb_write(ADDR_MEM_DATA, sine_entry(100));
    model.sine[100] = sine_entry(100);
    // A start drops the constellation offered at that moment, so the first burst after it passes flagged
    wait_symbols(4.0);
    check_echo_taps(0, 63);
    check_traffic(3000, 2000);
  endtask

  task automatic test_min_resets();
    bit [31:0] data;
    bit slverr;
    bit done;
    int sweep;
    start_system(RESET_NS, 256, 6, 63, 0, 7, 2, 1, 1);
    wait_symbols(1.3);
    sweep = 0;

    // AFE reset in each afe_clk cycle of a sample write
    for (int phase = 0; phase < 8; phase++) begin
      wait_resync();
      note($sformatf("AFE reset at phase %0d", phase));
      wait (afe_cycle == 0);
      repeat (phase)
        @(posedge afe_clk);
      afe_reset_pulse(RESET_NS);
    end

    // Core reset in each core_clk cycle of a sample crossing, counted from the AFE side's write
    // of the receive half of a pair through the pointer synchronizer to the tail FIR's take
    for (int phase = 0; phase < 10; phase++) begin
      wait_resync();
      note($sformatf("core reset at phase %0d", phase));
      do
        @(posedge afe_clk);
      while (!(afe_rx_valid && afe_rx_ready));
      repeat (phase)
        @(posedge core_clk);
      core_reset_pulse(RESET_NS, 0);
    end

    // All three together, core and AFE, core and APB, AFE and APB
    for (int i = 0; i < 5; i++) begin
      wait_resync();
      note($sformatf("resets together, case %0d", i));
      #(real'($urandom_range(500)));
      disturb();
      fork
        if (i != 4)
          core_reset_pulse(RESET_NS, 0);
        if (i != 3)
          afe_reset_pulse(RESET_NS);
        if (i != 2)
          apb_reset_pulse(RESET_NS, 0);
      join
      if (i != 2) begin
        wait_running(0);
        write_config(256, 6, 63, 0, 7, 2, 1, 1);
        core_start();
      end
    end

    // AFE reset while afe_clk is stopped
    wait_resync();
    note("AFE reset while afe_clk is stopped");
    disturb();
    afe_clock_run = 0;
    #200;
    afe_rst_n = 0;
    #(RESET_NS);
    afe_rst_n = 1;
    #200;
    afe_clock_run = 1;
    disturb();

    // The first burst after the gap can find both slots held by stale constellations
    wait_symbols(5.0);
    check_traffic(2000, 1000);

    // APB reset in each apb_clk cycle of an indirect access, reads and rewrites of the same value
    for (int phase = 0; phase < 12; phase++) begin
      note($sformatf("APB reset in cycle %0d of an indirect access", phase));
      wait_running(1);
      apb_write(ADDR_MEM_ADDR, (SELECT_SINE << 12) | (phase * 7));
      fork
        apb_access(ADDR_MEM_DATA, phase % 2, model.sine[phase * 7], 4'hF, data, slverr, done);
        begin
          wait (apb_psel);
          repeat (phase)
            @(posedge apb_clk);
          #3;
          apb_reset_pulse(RESET_NS, 0);
        end
      join
      if (phase % 2 == 0 && done && !slverr && data != model.sine[phase * 7])
        fail($sformatf("indirect read cut by an APB reset returned 0x%08h", data));
      wait_running(0);
      write_config(256, 6, 63, 0, 7, 2, 1, 1);
      core_start();
    end

    // Core reset in each apb_clk cycle of two back-to-back indirect reads. A read ends with
    // PSLVERR or returns its word, and WORD moves on after a read that returned its word.
    for (int phase = 0; phase < 12; phase++) begin
      int word;
      bit [31:0] second_data;
      bit second_slverr;
      bit second_done;
      note($sformatf("core reset in cycle %0d of an indirect access", phase));
      wait_running(1);
      word = 100 + 9 * phase;
      apb_write(ADDR_MEM_ADDR, (SELECT_SINE << 12) | word);
      fork
        begin
          apb_lock();
          apb_access(ADDR_MEM_DATA, 0, 0, 4'h0, data, slverr, done, 1, 0, 1);
          apb_access(ADDR_MEM_DATA, 0, 0, 4'h0, second_data, second_slverr, second_done, 1, 1, 0);
          apb_busy = 0;
        end
        begin
          wait (apb_psel);
          repeat (phase)
            @(posedge apb_clk);
          #3;
          core_reset_pulse(RESET_NS, 0);
        end
      join
      if (!done || !second_done)
        fail("indirect read cut off by a core reset without an answer");
      if (!slverr && data != model.sine[word])
        fail($sformatf("indirect read of word %0d during a core reset returned 0x%08h", word, data));
      if (!second_slverr && second_data != model.sine[word + 1]
          && !(slverr && second_data == model.sine[word]))
        fail($sformatf("second indirect read after word %0d (PSLVERR %0d) during a core reset returned 0x%08h",
                       word, slverr, second_data));
    end
    wait_running(1);
    check_sine();
  endtask

  task automatic test_overflow();
    bit [31:0] counts_before;
    bit [31:0] counts_after;
    start_system(200.0, 256, 6, 63, 0, 7, 2, 1, 1);
    wait_symbols(2.4);

    // Receive path stalled until both FIFOs overflow
    for (int i = 0; i < 2; i++) begin
      note("receive path stalled");
      apb_read(ADDR_COUNTS, counts_before);
      disturb();
      sample_backpressure = 1;
      model.stream_broken(CAUSE_OVERFLOW, 1);
      #(16.0 * SAMPLE_NS);
      mark_unlock();
      sample_backpressure = 0;
      apb_read(ADDR_COUNTS, counts_after);
      if (counts_after[15:0] == counts_before[15:0])
        fail("no gap counted for an AFE overflow");
      disturb();
      bench_gaps++;
      wait_resync();
      check_gap_cause("after an overflow of the running stream");
      wait_symbols(1.2);
    end

    // Framing errors
    disturb();
    drop_first_once = 1;
    model.stream_broken(CAUSE_FRAMING, 1);
    bench_gaps++;
    wait_symbols(1.5);
    check_gap_cause("after a missing afe_tx_first");

    // A core reset after the clear must not record the framing error again
    core_reset_pulse(200.0, 0);
    bench_gaps = 0;   // COUNTS restarts at a core reset
    wait_running(1);
    wait_resync();
    check_gap_cause("after a core reset that follows a cleared framing error");

    disturb();
    extra_first_once = 1;
    model.stream_broken(CAUSE_FRAMING, 1);
    bench_gaps++;
    wait_symbols(2.5);
    check_gap_cause("after an extra afe_tx_first");
    check_counts(bench_gaps);
    check_traffic(3000, 1000);
  endtask

  task automatic test_apb_rules();
    bit [31:0] data;
    bit slverr;
    bit done;
    bit [11:0] unmapped[5];
    unmapped = '{12'h034, 12'h03C, 12'h100, 12'h7FC, 12'hFFC};
    start_system(200.0, 256, 6, 63, 0, 7, 2, 1, 1);
    tone_backpressure = 1;

    // Unmapped addresses and partial strobes
    foreach (unmapped[i]) begin
      bit [11:0] address;
      address = unmapped[i];
      apb_access(address, 0, 0, 0, data, slverr, done);
      if (!slverr || data != 0)
        fail($sformatf("read of unmapped 0x%03h: 0x%08h PSLVERR %0d", address, data, slverr));
      apb_write(address, 32'hFFFF_FFFF, 1);
    end
    apb_access(ADDR_MEM_ADDR, 1, 32'h0000_1005, 4'b0111, data, slverr, done);
    if (!slverr)
      fail("write with PSTRB 0111 accepted");
    apb_check(ADDR_MEM_ADDR, 32'h0, "MEM_ADDR after a partial-strobe write");

    // Configuration while running, each rejected value unlike the one held in every field
    apb_write(ADDR_OFFSET, 32'd300, 1);
    apb_write(ADDR_TONE_RANGE, 32'h3F08, 1);
    apb_write(ADDR_STEP, 32'h000F_1F1F, 1);
    apb_write(ADDR_CONTROL, 32'h1, 1);
    apb_check(ADDR_CONTROL, 32'h7, "CONTROL after a rejected write");
    apb_write(ADDR_CONTROL, 32'h7);
    check_configuration("after rejected writes");
    check_configuration("read twice");

    // RO* and RW* need the core
    core_stop();
    apb_read(ADDR_UPDATE_CYCLES, data, 1);
    apb_read(ADDR_COUNTS, data, 1);
    apb_read(ADDR_MEM_DATA, data, 1);
    apb_write(ADDR_MEM_DATA, 32'h0, 1);

    // Field rules while stopped
    apb_write(ADDR_OFFSET, 32'(OFFSET_MIN - 1), 1);
    apb_write(ADDR_OFFSET, 32'd513, 1);
    apb_write(ADDR_TONE_RANGE, 32'h3F05, 1);
    apb_write(ADDR_TONE_RANGE, 32'h1020, 1);
    apb_write(ADDR_TONE_RANGE, 32'h4006, 1);
    apb_write(ADDR_MEM_ADDR, 32'h3000, 1);
    apb_write(ADDR_MEM_ADDR, (SELECT_ECHO << 12) | 64, 1);
    apb_check(ADDR_OFFSET, 32'd256, "OFFSET after rejected values");
    apb_check(ADDR_TONE_RANGE, 32'h3F06, "TONE_RANGE after rejected values");
    apb_write(ADDR_TONE_RANGE, 32'hFFFF_E0C6);
    apb_check(ADDR_TONE_RANGE, 32'h2006, "TONE_RANGE reserved bits");
    apb_write(ADDR_TONE_RANGE, 32'h3F06);
    apb_write(ADDR_STEP, 32'hFFFF_FFFF);
    apb_check(ADDR_STEP, 32'h000F_1F1F, "STEP reserved bits");
    reg_step = 32'h000F_1F1F;
    apb_write(ADDR_OFFSET, 32'(OFFSET_MIN));
    apb_write(ADDR_OFFSET, 32'd512);
    apb_write(ADDR_OFFSET, 32'hFFFF_FD00);
    apb_check(ADDR_OFFSET, 32'd256, "OFFSET reserved bits");
    write_config(256, 6, 63, 0, 7, 2, 1, 1);
    apb_access(ADDR_ID, 1, 32'h0, 4'hF, data, slverr, done);
    apb_check(ADDR_ID, {24'h5EC000, 8'(LANES)}, "ID after a write");

    // Core reset while stopped: RW* refused, STATUS shows it
    fork
      core_reset_pulse(400.0, 0);
      begin
        #150;
        apb_read(ADDR_STATUS, data);
        if (!data[1])
          fail("STATUS.CORE_RESET clear during a core reset");
        apb_read(ADDR_MEM_DATA, data, 1);
      end
    join
    fork
      afe_reset_pulse(400.0);
      begin
        #200;
        apb_read(ADDR_STATUS, data);
        if (!data[2])
          fail("STATUS.AFE_RESET clear during an AFE reset");
      end
    join
    core_start();

    // Indirect access: auto-increment, wrap, high words
    apb_write(ADDR_CONTROL, 32'h1, 1);
    core_stop();
    reg_control[2:1] = 2'b00;
    apb_write(ADDR_CONTROL, reg_control);
    core_start();
    apb_write(ADDR_MEM_ADDR, (SELECT_ECHO << 12) | 63);
    apb_write(ADDR_MEM_WDATA_HIGH, 32'hCAFE_0001);
    apb_write(ADDR_MEM_DATA, 32'h1234_5678);
    apb_write(ADDR_MEM_WDATA_HIGH, 32'hCAFE_0002);
    apb_write(ADDR_MEM_DATA, 32'h2345_6789);
    model.echo_re[63] = 32'h1234_5678;
    model.echo_im[63] = 32'hCAFE_0001;
    model.echo_re[0] = 32'h2345_6789;
    model.echo_im[0] = 32'hCAFE_0002;
    apb_check(ADDR_MEM_ADDR, (SELECT_ECHO << 12) | 1, "MEM_ADDR after a wrap");
    check_echo_taps(63, 63);
    check_echo_taps(0, 0);
    apb_write(ADDR_MEM_ADDR, (SELECT_TAIL << 12) | 255);
    apb_write(ADDR_MEM_DATA, 32'h8765_4321);
    apb_check(ADDR_MEM_ADDR, (SELECT_TAIL << 12), "MEM_ADDR after a tail_coef wrap");
    apb_write(ADDR_MEM_ADDR, (SELECT_TAIL << 12) | 255);
    apb_check(ADDR_MEM_DATA, 32'h8765_4321, "tail_coef word 255");
    apb_write(ADDR_MEM_ADDR, (SELECT_SINE << 12) | 17);
    apb_check(ADDR_MEM_DATA, model.sine[17], "sine_tab word 17");
    apb_check(ADDR_MEM_DATA, model.sine[18], "sine_tab word 18");

    // MEM_WDATA_HIGH holds across other register writes and serves every echo_tap write after
    // it. Words 2 and 3 lie outside the echo band, so no tone in flight uses them.
    apb_write(ADDR_MEM_WDATA_HIGH, 32'h5A5A_0F0F);
    apb_write(ADDR_MEM_ADDR, (SELECT_ECHO << 12) | 2);
    apb_write(ADDR_MEM_DATA, 32'h0101_0101);
    apb_write(ADDR_MEM_DATA, 32'h0202_0202);
    apb_check(ADDR_MEM_WDATA_HIGH, 32'h5A5A_0F0F, "MEM_WDATA_HIGH after echo_tap writes");
    model.echo_re[2] = 32'h0101_0101;
    model.echo_im[2] = 32'h5A5A_0F0F;
    model.echo_re[3] = 32'h0202_0202;
    model.echo_im[3] = 32'h5A5A_0F0F;
    check_echo_taps(2, 3);
    apb_check(ADDR_MEM_RDATA_HIGH, 32'h5A5A_0F0F, "MEM_RDATA_HIGH after an echo_tap read");

    // Back-to-back reads, each set up in the cycle after the one before completes
    read_sine_chained(40, 12);

    // An access that needs the core right behind a stop request
    disturb();
    reg_control[0] = 0;
    apb_write(ADDR_CONTROL, reg_control);
    apb_access(ADDR_COUNTS, 0, 0, 0, data, slverr, done);
    wait_running(0);
    core_start();
    wait_symbols(2.5);
    check_traffic(1000, 500);
  endtask

  task automatic test_limits();
    int first_adapt;
    force_difference = 1;
    start_system(200.0, OFFSET_MIN, 6, 63, 0, 7, 2, 1, 1);
    wait_symbols(2.6);

    core_stop();
    apb_write(ADDR_OFFSET, 32'(OFFSET_MIN - 1), 1);
    apb_write(ADDR_OFFSET, 32'd513, 1);
    apb_write(ADDR_TONE_RANGE, 32'h3F05, 1);
    apb_write(ADDR_TONE_RANGE, 32'h3E3F, 1);
    // Circular update alone, at CIRC_SHIFT 3
    write_config(512, 63, 63, 3, 7, 2, 1, 0);
    core_start();
    wait_symbols(2.6);

    // Tail update alone, at the largest step (TAIL_SHIFT 0)
    core_stop();
    write_config(200, 6, 6, 0, 0, 2, 0, 1);
    core_start();
    wait_symbols(2.6);

    // A tail tap of 0.25 against a transmit difference of 40000
    core_stop();
    write_config(300, 20, 40, 0, 31, 15, 0, 0);
    core_start();
    // Every tap nonzero, so that each lane and its sum chain carry weight. Tap 5 sits half a
    // coefficient step above 0.25, so that the small updates at TAIL_SHIFT 31 keep its coefficient.
    apb_write(ADDR_MEM_ADDR, SELECT_TAIL << 12);
    for (int j = 0; j < TAPS; j++) begin
      bit [31:0] tap;
      tap = (j == 5) ? 32'h2000_8000 : 32'(((j * 37) % 64) - 32) <<< 20;
      apb_write(ADDR_MEM_DATA, tap);
      model.tail[j] = tap;
    end
    core_stop();
    reg_control[2:1] = 2'b11;
    apb_write(ADDR_CONTROL, reg_control);
    core_start();
    wait_symbols(5.5);
    if (wide_difference_cases == 0)
      fail("the 17-bit transmit difference never met the 0.25 tap");
    check_echo_taps(6, 63);
    check_traffic(3000, 1500);
  endtask

  task automatic test_collisions();
    int adapt_seen;
    tx_lead = 24;
    start_system(200.0, 512, 6, 63, 0, 7, 2, 1, 1);
    tone_latency_strict = 1;
    wait_symbols(1.2);
    tx_ready_check = 1;
    adapt_seen = adapt_events;

    // H read back after each update, APB reads of echo_tap meeting the circular update and the
    // next burst. Words 0 to 5 lie outside the echo band, so the update does not change them.
    repeat (4) begin
      apb_write(ADDR_MEM_ADDR, SELECT_ECHO << 12);
      wait (adapt_events > adapt_seen);
      adapt_seen = adapt_events;
      read_echo_chained(0, 6);
      #(600.0 * core_period);
      check_echo_taps(6, 63);
      wait (fft_current != null);
      wait (fft_tone >= 4);
      apb_write(ADDR_MEM_ADDR, (SELECT_ECHO << 12) | 30);
      repeat (6) begin
        bit [31:0] data;
        apb_read(ADDR_MEM_DATA, data);
      end
    end
    tx_ready_check = 0;

    // A burst delivered so late that its error writes meet the tail FIR's gradient window
    // writes on grad_snap. Its echo band is flagged, and no tone may wait for the memory.
    fft_late_next = 1;
    wait (late_burst != null);
    wait_symbols(1.0);
    if (late_burst.outputs != 512 || !late_burst.late)
      fail($sformatf("late burst of symbol %0d: %0d tones out, late %0d", late_burst.symbol,
                     late_burst.outputs, late_burst.late));

    // Late transmitter: constellations written during the echo band. The stop falls inside a
    // burst, whose remaining tones then break the sequence after the restart.
    wait (fft_current != null && fft_tone >= 100);
    core_stop();
    write_config(256, 6, 40, 0, 7, 2, 1, 1);
    tx_late_mode = 1;
    core_start();
    wait_symbols(3.5);
    check_echo_taps(6, 40);
    check_traffic(2000, 2000);
  endtask

  task automatic test_gap_cause();
    bit [31:0] data;
    bit [31:0] later;
    bit [31:0] status;
    bit slverr;
    bit done;
    bit [3:0] strobes[4];
    bit [1:0] seen;
    bit read_saw;
    bit clear_left;
    int refused;

    // Power-up with the APB reset released first
    power_up(200.0, 1);
    check_gap_cause("after a power-up that releases the APB reset first", 0);

    // Partial strobes clear nothing, and a 1 clears its own bit only
    strobes = '{4'b0111, 4'b1110, 4'b0001, 4'b0000};
    foreach (strobes[i]) begin
      apb_access(ADDR_GAP_CAUSE, 1, 32'hFFFF_FFFF, strobes[i], data, slverr, done);
      if (!done || !slverr || data != 32'h0)
        fail($sformatf("GAP_CAUSE write with PSTRB %4b: PSLVERR %0d, PRDATA 0x%08h", strobes[i], slverr, data));
    end
    check_gap_cause("after partial-strobe writes", 0);
    clear_gap_cause(32'hFFFF_FFC0 | CAUSE_CORE_RESET);
    check_gap_cause("after CORE_RESET alone was cleared", 0);
    clear_gap_cause(CAUSE_AFE_RESET);
    check_registers_at_reset();
    write_config(256, 6, 63, 0, 7, 2, 1, 1);
    core_start();
    load_sine();

    // afe_clk lost while running, read and cleared without afe_clk
    note("afe_clk stopped while running");
    disturb();
    @(negedge afe_clk);
    afe_clock_run = 0;
    #1500;
    model.afe_clock_lost(1, 0);
    check_gap_cause("with afe_clk stopped");
    check_gap_cause("cleared with afe_clk stopped", 0);
    restart_afe_clock();
    #3000;
    check_gap_cause("after afe_clk returned", 0);

    // Core reset alone, read and cleared during the reset
    note("core reset alone");
    fork
      core_reset_pulse(600.0, 0);
      begin
        #300;
        check_gap_cause("during a core reset");
        check_gap_cause("cleared during a core reset", 0);
      end
    join
    wait_running(1);
    #3000;
    check_gap_cause("after a core reset alone", 0);

    // A core reset before the loss is declared clears the presence with its history
    note("core reset while afe_clk is lost");
    disturb();
    @(negedge afe_clk);
    afe_clock_run = 0;
    #60;
    core_reset_pulse(300.0, 0);
    #1000;
    check_gap_cause("after a core reset during an afe_clk loss");
    restart_afe_clock();
    wait_running(1);
    #3000;
    check_gap_cause("after afe_clk returned", 0);

    // AFE reset alone, and during an afe_clk loss. Either stops the toggle for more than 16 core cycles.
    note("AFE reset alone");
    afe_reset_pulse(400.0);
    #3000;
    check_gap_cause("after an AFE reset alone");
    note("AFE reset while afe_clk is lost");
    disturb();
    @(negedge afe_clk);
    afe_clock_run = 0;
    #40;
    afe_rst_n = 0;
    model.afe_reset_asserted();
    #300;
    afe_rst_n = 1;
    #1000;
    check_gap_cause("after an AFE reset during an afe_clk loss", 0);
    restart_afe_clock();
    #3000;
    check_gap_cause("after afe_clk returned", 0);

    // APB reset alone with an idle core, after a CLOCK_LOST request that was acknowledged. It is
    // asserted inside the access cycle of a read that returns AFE_RESET, and the monitor of the
    // APB outputs sees PRDATA return to 0 with PREADY.
    note("APB reset alone, idle core, inside a GAP_CAUSE read");
    apb_lock();
    fork
      begin
        apb_access(ADDR_GAP_CAUSE, 0, 0, 4'h0, data, slverr, done, 1);
        apb_busy = 0;
      end
      begin
        @(negedge apb_clk);
        @(negedge apb_clk);
        #2;
        apb_reset_pulse(200.0);
      end
    join
    if (done)
      fail("the GAP_CAUSE read ended although an APB reset was asserted in its access cycle");
    check_gap_cause("after an APB reset alone", 0);
    wait_running(0);
    #2000;
    check_gap_cause("after the stop that an APB reset made", 0);
    write_config(256, 6, 63, 0, 7, 2, 1, 1);
    core_start();

    // Software stop: STOPPED one edge after the CONTROL write, read and cleared while stopped
    note("software stop");
    disturb();
    reg_control[0] = 0;
    model.stop_written();
    apb_lock();
    apb_access(ADDR_CONTROL, 1, reg_control, 4'hF, data, slverr, done, 1, 0, 1);
    apb_access(ADDR_GAP_CAUSE, 0, 0, 4'h0, data, slverr, done, 1, 1, 0);
    apb_busy = 0;
    if (!done || slverr || data != {26'd0, CAUSE_STOPPED})
      fail($sformatf("GAP_CAUSE read right behind the stop: 0x%08h PSLVERR %0d", data, slverr));
    wait_running(0);
    disturb();
    check_gap_cause("while stopped");
    check_gap_cause("cleared while stopped", 0);

    // Set meets clear. The AFE reset falls between two apb_clk edges, the access is taken at the
    // (k + 1)th edge after it, and AFE_RESET is set at the third. A read at the setting edge returns
    // the old value and a clear there leaves the bit set, so at every k exactly one of the two sees it.
    note("AFE resets against reads and clears while stopped");
    read_saw = 0;
    clear_left = 0;
    for (int k = 0; k < 7; k++) begin
      for (int write = 0; write < 2; write++) begin
        apb_lock();
        @(negedge apb_clk);
        #1;
        disturb();
        afe_rst_n = 0;
        repeat (k)
          @(negedge apb_clk);
        apb_access(ADDR_GAP_CAUSE, write, CAUSE_AFE_RESET, 4'hF, data, slverr, done, 1, 1);
        apb_busy = 0;
        #200;
        afe_rst_n = 1;
        apb_read(ADDR_GAP_CAUSE, later);
        seen[write] = write ? later[5] : data[5];
        if (!done || slverr || (later & ~32'(CAUSE_AFE_RESET)) != 0 || (!write && !later[5]))
          fail($sformatf("AFE reset %0d edges before a %s: PSLVERR %0d, GAP_CAUSE then 0x%08h", k,
                         write ? "clear" : "read", slverr, later));
        if (later[5])
          apb_write(ADDR_GAP_CAUSE, CAUSE_AFE_RESET);
      end
      if (seen[0] == seen[1])
        fail($sformatf("AFE reset %0d edges before the access: the read saw AFE_RESET %0d, the clear left it %0d",
                       k, seen[0], seen[1]));
      if (k >= 3 && !seen[0])
        fail($sformatf("AFE_RESET not set by the third apb_clk edge after the port fell (k %0d)", k));
      read_saw |= seen[0];
      clear_left |= seen[1];
    end
    if (!read_saw || !clear_left)
      fail("the reset sweep did not cross the edge that sets AFE_RESET");
    check_gap_cause("after AFE resets while stopped", 0);

    // afe_clk stopped and back while the core is stopped: not recorded
    note("afe_clk stopped and back while the core is stopped");
    disturb();
    @(negedge afe_clk);
    afe_clock_run = 0;
    #2000;
    check_gap_cause("with afe_clk stopped while the core is stopped", 0);
    restart_afe_clock();
    #500;
    core_start();
    core_restarts++;
    #3000;
    check_gap_cause("after a restart with afe_clk back", 0);

    // afe_clk lost while the core is stopped: recorded after the restart
    note("afe_clk lost while the core is stopped");
    core_stop();
    check_gap_cause("after a stop");
    disturb();
    @(negedge afe_clk);
    afe_clock_run = 0;
    #2000;
    check_gap_cause("with afe_clk lost while the core is stopped", 0);
    core_start();
    core_restarts++;
    #2000;
    model.afe_clock_lost(1, 0);
    check_gap_cause("after a restart without afe_clk");
    restart_afe_clock();

    // APB reset in mid-update. afe_clk stops just before it, so the CLOCK_LOST request is raised
    // during the reset and is still waiting for its acknowledge at the release.
    wait (adapt_events > 0);
    #2000;
    note("APB reset in mid-update, afe_clk lost during it");
    disturb();
    @(negedge afe_clk);
    afe_clock_run = 0;
    #20;
    apb_reset_pulse(400.0, 0);
    model.afe_clock_lost(1, 0);

    // The request is taken at the fifth apb_clk edge after the release. A read taken at the sixth
    // and a clear chained behind it (eighth) meet the request's fall, which must set nothing.
    apb_lock();
    @(negedge apb_clk);
    apb_access(ADDR_GAP_CAUSE, 0, 0, 4'h0, data, slverr, done, 1, 1, 1);
    apb_access(ADDR_GAP_CAUSE, 1, CAUSE_CLOCK_LOST, 4'hF, later, slverr, done, 1, 1, 0);
    apb_busy = 0;
    if (data != {26'd0, model.gap_cause})
      fail($sformatf("GAP_CAUSE read at the sixth apb_clk edge after an APB reset in mid-update: 0x%08h (%s), expected %s",
                     data, cause_names(data[5:0]), cause_names(model.gap_cause)));
    model.gap_cause_write(CAUSE_CLOCK_LOST, 4'hF);
    read_status(status);
    if (!status[0])
      fail("STATUS.RUNNING clear just after an APB reset, so no update was running");
    check_gap_cause("after the request taken at the APB reset's release was cleared", 0);
    restart_afe_clock();
    wait_running(0);
    disturb();
    check_gap_cause("after the drain that the APB reset began", 0);
    write_config(256, 6, 63, 0, 7, 2, 1, 1);
    core_start();
    core_restarts++;

    // Ordinary stop of 3 us with the stream running. The AFE FIFOs fill and overflow.
    wait_resync();
    note("ordinary stop of 3 us");
    refused = afe_refused;
    core_stop();
    #3000;
    if (afe_refused == refused)
      fail("the AFE was never refused during a stop of 3 us");
    core_start();
    core_restarts++;
    #5000;
    check_gap_cause("after an ordinary stop of 3 us");

    // Second afe_clk loss against the CLOCK_LOST handshake
    clock_lost_in_apb_reset(0);
    clock_lost_in_apb_reset(1);
    wait_resync();
    check_traffic(500, 0);
  endtask

  // An APB reset holds a CLOCK_LOST request up, and sample backpressure holds the drain that the
  // reset starts, so the core clock runs through the reset and afe_clk can be lost twice. A second
  // loss inside the reset joins the request, which then sets CLOCK_LOST once. With
  // second_after_release set, the second loss is timed to reach the core after it has seen the
  // acknowledge and before the acknowledge falls, so it is sent as a new request after the clear.
  task automatic clock_lost_in_apb_reset(input bit second_after_release);
    bit [31:0] data;
    bit [31:0] later;
    bit [31:0] status;
    bit slverr;
    bit done;
    real edge_before;
    real release_at;
    wait_resync();
    check_gap_cause("before an APB reset with the drain held");
    note(second_after_release ? "afe_clk lost in an APB reset and again in the handshake's return"
                              : "afe_clk lost twice in one APB reset");
    disturb();
    sample_backpressure = 1;
    #300;
    @(negedge afe_clk);
    afe_clock_run = 0;
    #20;
    apb_abort = 1;
    apb_rst_n = 0;
    registers_to_reset();
    model.apb_reset(6'h00);
    model.afe_clock_lost(1, 0);
    #300;
    restart_afe_clock();

    // The release goes 0.5 ns after the apb_clk fall at edge_before + 60 ns, so the request is taken
    // at edge_before + 150 ns and the core sees the acknowledge by edge_before + 167 ns. The
    // acknowledge falls no earlier than edge_before + 210 ns. The loss is declared at the 19th
    // core_clk edge after the first one behind the last afe_clk rise (a two-stage synchronizer and
    // 16 quiet cycles), so a rise from edge_before + 12 ns to + 41 ns puts it in between.
    if (second_after_release) begin
      #250;
      @(negedge apb_clk);
      edge_before = $realtime;
      #12;
      @(posedge afe_clk);
      afe_clock_run = 0;
      release_at = edge_before + 60.5;
    end else begin
      #200;
      @(negedge afe_clk);
      afe_clock_run = 0;
      #300;
      @(negedge apb_clk);
      release_at = $realtime + 0.5;
    end
    #(release_at - $realtime);
    apb_abort = 0;
    apb_rst_n = 1;
    repeat (4)
      @(negedge apb_clk);
    disturb();
    bench_gaps++;

    // Read at the sixth edge after the release and clear at the eighth, ahead of any second request
    apb_lock();
    @(negedge apb_clk);
    apb_access(ADDR_GAP_CAUSE, 0, 0, 4'h0, data, slverr, done, 1, 1, 1);
    apb_access(ADDR_GAP_CAUSE, 1, CAUSE_CLOCK_LOST, 4'hF, later, slverr, done, 1, 1, 0);
    apb_busy = 0;
    if (data != {26'd0, model.gap_cause})
      fail($sformatf("GAP_CAUSE read at the sixth apb_clk edge after an APB reset with afe_clk lost: 0x%08h (%s), expected %s",
                     data, cause_names(data[5:0]), cause_names(model.gap_cause)));
    model.gap_cause_write(CAUSE_CLOCK_LOST, 4'hF);
    if (second_after_release)
      model.afe_clock_lost(1, 0);
    #500;
    read_status(status);
    if (!status[0])
      fail("STATUS.RUNNING clear after an APB reset with sample backpressure, so the drain was not held");
    check_gap_cause(second_after_release ? "after a second afe_clk loss in the handshake's return"
                                         : "after two afe_clk losses in one APB reset");

    sample_backpressure = 0;
    restart_afe_clock();
    wait_running(0);
    disturb();
    check_gap_cause("after the held drain", 0);
    write_config(256, 6, 63, 0, 7, 2, 1, 1);
    core_start();
    core_restarts++;
  endtask

  // ---------------------------------------------------------------------------
  // TONE FLAGS, CONSTELLATIONS AND NUMBERING
  // ---------------------------------------------------------------------------
  task automatic read_adapted(output int adapted);
    bit [31:0] counts;
    apb_read(ADDR_COUNTS, counts);
    adapted = counts[31:16];
  endtask

  // Null tests in functions of their own, since the coverage build does not short-circuit them
  function automatic bit burst_done_since(input int absolute);
    if (last_burst_done == null)
      return 0;
    return last_burst_done.absolute >= absolute;
  endfunction

  function automatic bit burst_done_whole();
    if (fft_current != null || last_burst_done == null)
      return 0;
    return last_burst_done.outputs == 512;
  endfunction

  task automatic wait_burst_done(input int absolute, input string what);
    real start;
    real symbols;
    start = $realtime;
    symbols = real'(absolute - afe_current_absolute + 3);
    while (!burst_done_since(absolute) && $realtime - start < symbols * SYMBOL_NS)
      #500;
    if (!burst_done_since(absolute))
      fail($sformatf("%s: burst %0d never ended", what, absolute));
  endtask

  // Taps against the model with adaptation off, since an update in progress would race the reads
  task automatic check_taps_stopped(input bit resume = 0);
    bit [1:0] adapt;
    adapt = reg_control[2:1];
    core_stop();
    reg_control[2:1] = 2'b00;
    apb_write(ADDR_CONTROL, reg_control);
    core_start();
    check_echo_taps(6, 63);
    check_tail_taps();
    core_restarts++;
    bench_gaps++;
    if (resume) begin
      core_stop();
      reg_control[2:1] = adapt;
      apb_write(ADDR_CONTROL, reg_control);
      core_start();
      core_restarts++;
      bench_gaps++;
    end
  endtask

  // Set the transmit number step of a symbol not yet made by the line model
  function automatic int number_step_ahead(int ahead, int step);
    int absolute;
    absolute = afe_current_absolute + ahead;
    line.number_step[absolute] = step;
    return absolute;
  endfunction

  function automatic bit was_adapted(int absolute);
    foreach (clean_bursts[i])
      if (clean_bursts[i].absolute == absolute)
        return 1;
    return 0;
  endfunction

  // The demapper stalls the tone path in mid-band, and bursts start just before and after
  // position 192 of the next receive symbol
  task automatic test_late_stall();
    int adapted_before;
    int adapted_after;
    int starts[4];
    int delays[4];
    start_system(200.0, 256, 6, 63, 0, 7, 2, 1, 1);
    fft_delay_min = 1;
    fft_delay_max = 2;
    wait_symbols(2.6);
    late_strict = 1;

    // dmt_tone_ready low for 317 sample periods after tone 10
    while (!burst_done_whole())
      @(posedge core_clk);
    read_adapted(adapted_before);
    tone_stall_ns = 317.0 * SAMPLE_NS;
    tone_stall_tone = 10;
    while (!(stall_burst != null))
      @(posedge core_clk);
    note($sformatf("demapper stall in burst %0d", stall_burst.absolute));
    while (!(stall_burst.outputs == 512))
      @(posedge core_clk);
    read_adapted(adapted_after);
    if (stall_burst.past_tones < 40)
      fail($sformatf("stalled burst %0d: only %0d echo-band tones accepted past position 192", stall_burst.absolute,
                     stall_burst.past_tones));
    if (adapted_after != adapted_before)
      fail($sformatf("stalled burst %0d adapted: COUNTS adapted bursts %0d before it, %0d after", stall_burst.absolute,
                     adapted_before, adapted_after));
    wait_symbols(2.0);

    // The echo band taken in one run across position 188 or 192
    starts = '{186, 187, 190, 191};
    delays = '{3, 12, 0, 14};
    for (int i = 0; i < 4; i++) begin
      fft_start_delay = delays[i];
      fft_start_q = starts[i];
      while (!(threshold_burst != null))
        @(posedge core_clk);
      while (!(threshold_burst.outputs == 512))
        @(posedge core_clk);
      note($sformatf("burst %0d from position %0d: %0d echo-band tones surely early, %0d surely late, %0d flagged",
                     threshold_burst.absolute, starts[i], threshold_burst.early_tones, threshold_burst.past_tones,
                     threshold_burst.flagged));
      if (starts[i] < 188 && threshold_burst.early_tones == 0)
        fail($sformatf("burst %0d took no echo-band tone before position 188", threshold_burst.absolute));
      if (starts[i] >= 190 && threshold_burst.past_tones == 0)
        fail($sformatf("burst %0d took no echo-band tone after position 192", threshold_burst.absolute));
      threshold_burst = null;
    end
    wait_symbols(1.5);
    check_counts(0);
    check_taps_stopped();
    check_traffic(2000, 2000);
  endtask

  // The demapper holds dmt_tone_ready low from the tone before TONE_HI, so that TONE_HI is accepted
  // in time but its cleaned tone leaves only after the stall: first for 880 sample periods, then for
  // 1,700, which holds it past R(n + 2). The update runs after TONE_HI's acceptance, so the swap
  // lands at R(n + 2) and the samples of receive symbol n + 2 are corrected with the new taps. After
  // the first stall no constellation may wait for a slot; the second one delays the next burst
  // past position 192, so that burst's echo band is late and its slot is freed at its end.
  task automatic test_band_stall();
    real stalls[2];
    int absolute;
    int adapted_before;
    int adapted_after;
    int deferred_before;
    int largest;
    real hi_time;
    stalls = '{880.0, 1700.0};
    start_system(200.0, 130, 6, 40, 0, 7, 2, 1, 1);
    fft_delay_min = 1;
    fft_delay_max = 2;
    tx_ready_check = 1;
    foreach (stalls[part]) begin
      // The first burst after the one under way, so that the first stall meets an early update,
      // whose tail taps change the most
      while (!burst_done_whole())
        @(posedge core_clk);
      read_adapted(adapted_before);
      deferred_before = samples_deferred;
      stall_burst = null;
      watch_absolute = -1;
      tone_stall_ns = stalls[part] * SAMPLE_NS;
      tone_stall_tone = model.cfg.tone_hi - 2;
      while (!(stall_burst != null))
        @(posedge core_clk);
      absolute = stall_burst.absolute;
      watch_absolute = absolute + 2;
      watch_checked = 0;
      while (fft_current == stall_burst && fft_tone <= model.cfg.tone_hi)
        @(posedge core_clk);
      hi_time = $realtime;
      note($sformatf("demapper stall of %0.0f sample periods in burst %0d from tone %0d; TONE_HI accepted %0.3f us before the stall ends",
                     stalls[part], absolute, model.cfg.tone_hi - 1, (tone_stall_until - hi_time) / 1000.0));
      if (hi_time >= tone_stall_until)
        fail($sformatf("burst %0d: TONE_HI accepted after the stall, so the case was not reached", absolute));
      if (stall_burst.past_tones != 0 || stall_burst.late)
        fail($sformatf("burst %0d: echo-band tones accepted late, so the case was not reached", absolute));
      wait_burst_done(absolute, "stalled after the echo band");
      read_adapted(adapted_after);
      if (stall_burst.flagged != 0)
        fail($sformatf("burst %0d: %0d tones flagged, none expected", absolute, stall_burst.flagged));
      if (!was_adapted(absolute) || adapted_after != adapted_before + 1)
        fail($sformatf("burst %0d not adapted: COUNTS adapted bursts %0d before it, %0d after", absolute,
                       adapted_before, adapted_after));
      // Receive symbol n + 2 leaves before burst n + 2 ends, each sample checked against the model,
      // which swaps at R(n + 2)
      wait_burst_done(absolute + 2, "two after the stalled burst");
      if (watch_checked < 1000)
        fail($sformatf("only %0d samples of receive symbol %0d checked, so the swap after burst %0d was not judged",
                       watch_checked, absolute + 2, absolute));
      note($sformatf("%0d samples waited for their model check until burst %0d's TONE_HI had left",
                     samples_deferred - deferred_before, absolute));
      if (part == 1 && samples_deferred == deferred_before)
        fail($sformatf("burst %0d: TONE_HI left before R(n + 2), so the case was not reached", absolute));
      if (model.swaps == 0)
        fail("the model made no swap");
      wait_symbols(1.5);
      tx_ready_check = 0;
    end
    read_update_cycles(largest);
    check_counts(0);
    check_traffic(2000, 2000);
  endtask

  // A core reset in mid-constellation, after which the transmitter goes on with tone 20
  task automatic test_tx_reset();
    int absolute;
    int adapted_before;
    int adapted_after;
    start_system(200.0, 256, 6, 63, 0, 7, 2, 1, 0);
    wait_symbols(2.6);
    tx_keep_tone = 1;
    while (!(tx_current != null && tx_tone == 20))
      @(posedge core_clk);
    absolute = tx_current.absolute;
    note($sformatf("core reset after tone 19 of transmit symbol %0d", absolute));
    core_reset_pulse(150.0, 0);
    wait_running(1);
    read_adapted(adapted_before);
    wait_burst_done(absolute, "constellation cut by a core reset");
    read_adapted(adapted_after);
    if (last_burst_done.absolute == absolute) begin
      if (last_burst_done.partial)
        fail($sformatf("burst %0d: its receive symbol was cut, so the case was not reached", absolute));
      if (last_burst_done.flagged != 512)
        fail($sformatf("burst %0d: %0d of 512 tones flagged after its constellation was cut by a core reset",
                       absolute, last_burst_done.flagged));
    end
    if (adapted_after != adapted_before)
      fail($sformatf("burst %0d adapted with a constellation cut by a core reset: COUNTS adapted bursts %0d, then %0d",
                     absolute, adapted_before, adapted_after));
    tx_keep_tone = 0;
    wait_symbols(2.2);
    check_counts(0);
    check_taps_stopped();
    check_traffic(2000, 1000);
  endtask

  // The AFE's numbers jump seven times in 17 symbols while the transmitter sends every
  // constellation in order. One constellation is held in mid-band until its own burst has begun,
  // so that it completes just after that burst's tone 0.
  task automatic test_tx_renumber();
    int steps[7];
    int ahead[7];
    int held;
    int last_jump;
    start_system(200.0, 256, 6, 63, 0, 7, 2, 1, 1);
    wait_symbols(2.6);
    steps = '{3, 13, 13, 5, 5, 11, 5};
    ahead = '{2, 4, 5, 7, 9, 12, 15};
    foreach (steps[i])
      last_jump = number_step_ahead(ahead[i], steps[i]);
    held = afe_current_absolute + 3;
    tx_hold_at = 40;
    tx_hold_burst = held;
    tx_hold_tone = 60;
    tx_hold_absolute = held;
    tx_wait_longest = 0;
    wait_burst_done(held, "constellation completed after its burst's tone 0");
    note($sformatf("burst %0d: %0d of 512 tones flagged, constellation completed %0.2f us after its tone 0",
                   held, last_burst_done.flagged, (x_done_time[held % 64] - last_burst_done.tone0_time) / 1000.0));
    if (last_burst_done.absolute == held && (x_done_time[held % 64] < last_burst_done.tone0_time || last_burst_done.flagged != 512))
      fail($sformatf("burst %0d: its constellation was not cut by its tone 0 as planned", held));
    wait_burst_done(last_jump + 4, "after the last jump");
    // Every burst of the last three symbols has its constellation in time again
    for (int a = last_jump + 2; a <= last_jump + 4; a++)
      if (!was_adapted(a))
        fail($sformatf("burst %0d not adapted, %0d symbols after the last jump of the transmit numbers", a, a - last_jump));
    note($sformatf("longest wait of tx_tone_ready %0d cycles", tx_wait_longest));
    if (tx_wait_longest > longint'(real'(tx_lead) * SAMPLE_NS / core_period))
      fail($sformatf("tx_tone_ready low for %0d cycles, longer than the transmitter's lead of %0d samples",
                     tx_wait_longest, tx_lead));
    check_counts(0);
    check_taps_stopped();
    check_traffic(2000, 2000);
  endtask

  // A skipped and a repeated transmit number at the largest offset, both tap sets adapting
  task automatic test_renumber();
    int skipped;
    int repeated;
    start_system(200.0, 512, 6, 63, 0, 14, 2, 1, 1);
    wait_symbols(2.6);
    skipped = number_step_ahead(2, 2);
    while (!(afe_current_absolute > skipped + 1))
      @(posedge core_clk);
    wait_symbols(2.2);
    if (was_adapted(skipped - 1))
      fail($sformatf("burst %0d adapted, although the next receive symbol skips a number", skipped - 1));
    check_counts(0);
    repeated = number_step_ahead(2, 0);
    while (!(afe_current_absolute > repeated + 1))
      @(posedge core_clk);
    wait_symbols(2.2);
    if (was_adapted(repeated - 1))
      fail($sformatf("burst %0d adapted, although the next receive symbol repeats its number", repeated - 1));
    if (!was_adapted(repeated))
      fail($sformatf("burst %0d, the second of a repeated number, not adapted", repeated));
    check_counts(0);
    check_taps_stopped();
    check_traffic(3000, 2000);
  endtask

  // A repeated number with a constellation of its own for each symbol: sent ahead as usual,
  // during the echo band of the first burst, and after it
  task automatic test_repeat_constellation();
    int repeated;
    int hold_tones[3];
    start_system(200.0, 256, 6, 63, 0, 7, 2, 1, 1);
    wait_symbols(2.6);
    hold_tones = '{-1, 30, 100};
    foreach (hold_tones[i]) begin
      repeated = number_step_ahead(2, 0);
      if (hold_tones[i] >= 0) begin
        tx_hold_at = FIRST_TONE;
        tx_hold_burst = repeated - 1;
        tx_hold_tone = hold_tones[i];
        tx_hold_absolute = repeated;
      end
      wait_burst_done(repeated, "repeated number");
      tx_hold_absolute = -1;
      note($sformatf("repeated number, second constellation held to tone %0d: burst %0d has %0d flagged tones",
                     hold_tones[i], repeated, last_burst_done.flagged));
      if (!was_adapted(repeated))
        fail($sformatf("burst %0d, the second of a repeated number, not adapted although its constellation came whole",
                       repeated));
      wait_symbols(1.0);
    end
    check_counts(0);
    check_taps_stopped();
    check_traffic(2000, 2000);
  endtask

  // Wait until both slots hold constellations whose bursts have not come, with the next
  // constellation's opening tone waiting for a slot
  task automatic wait_slots_held();
    real start;
    start = $realtime;
    while (!(tx_current != null && tx_tone <= FIRST_TONE + 3 && tx_wait_cycles > 40 && fft_current == null)
           && $realtime - start < 3.0 * SYMBOL_NS)
      @(posedge core_clk);
    if (tx_current == null || tx_wait_cycles <= 40) begin
      fail("no opening tone waited for a slot in three symbols");
      return;
    end
    note($sformatf("both slots held, the opening tone of transmit symbol %0d waiting", tx_current.absolute));
  endtask

  // A stop of ten symbols with the AFE running on, then an afe_clk loss after which the AFE
  // numbers its symbols 14 further on
  task automatic test_long_stop();
    int adapted_before;
    tx_lead = 900;
    start_system(200.0, 256, 6, 63, 0, 7, 2, 1, 1);
    fft_partial_bursts = 0;
    wait_symbols(2.6);
    wait_slots_held();
    core_stop();
    #(10.0 * SYMBOL_NS);
    core_start();
    core_restarts++;
    bench_gaps++;
    adapted_before = adapt_events;
    wait_symbols(6.5);
    if (adapt_events < adapted_before + 3)
      fail($sformatf("%0d adapted bursts in 6.5 symbols after a long stop", adapt_events - adapted_before));
    check_counts(bench_gaps);
    check_taps_stopped(1);
    wait_symbols(1.0);

    wait_slots_held();
    afe_number_move = 14;
    afe_clock_stop(3000.0);
    adapted_before = adapt_events;
    wait_symbols(3.5);
    if (adapt_events < adapted_before + 2)
      fail($sformatf("%0d adapted bursts in 3.5 symbols after an afe_clk loss", adapt_events - adapted_before));
    check_counts(bench_gaps);
    check_taps_stopped();
    check_traffic(2000, 2000);
  endtask

  function automatic int tx_absolute();
    if (tx_current == null)
      return -1;
    return tx_current.absolute;
  endfunction

  // The opening tone of a constellation waits on tx_tone through a stop, and the next symbol takes
  // the number before it. The stream then locks again one number below the held constellation,
  // which would be kept for the second burst after the start had it not been dropped.
  task automatic test_held_opening();
    int held;
    start_system(200.0, 256, 6, 63, 0, 7, 2, 1, 1);
    wait_symbols(2.6);
    while (!(tx_current != null))
      @(posedge core_clk);
    held = tx_current.absolute + 1;
    tx_hold_absolute = held;
    tx_hold_at = FIRST_TONE;
    tx_hold_burst = -1;
    while (!(tx_absolute() == held))
      @(posedge core_clk);
    core_stop();
    if (afe_current_absolute >= held) begin
      fail($sformatf("stop after transmit symbol %0d had begun, so the case was not reached", held));
      return;
    end
    line.number_step[held + 1] = 15;
    tx_hold_absolute = -1;
    wait (afe_current_absolute == held);
    wait_symbols(0.3);
    if (!(tx_tone_valid && !tx_tone_ready && tx_tone == FIRST_TONE && tx_absolute() == held))
      fail($sformatf("opening tone of transmit symbol %0d not waiting on tx_tone at the start", held));
    note($sformatf("start with the opening tone of transmit symbol %0d (number %0d) on tx_tone, next number %0d",
                   held, absolute_number[held % 64], absolute_number[(held + 1) % 64]));
    core_start();
    core_restarts++;
    bench_gaps++;
    // The burst of the receive symbol that the stop cut comes after the start, takes the slot of
    // transmit symbol held + 1, which has its number, and frees it unadapted.
    wait_burst_done(held + 2, "after a start with an opening tone held");
    note($sformatf("after the start: burst %0d adapted %0d, burst %0d adapted %0d",
                   held + 1, was_adapted(held + 1), held + 2, was_adapted(held + 2)));
    if (!was_adapted(held + 2))
      fail($sformatf("burst %0d not adapted after a start with the opening tone of transmit symbol %0d held", held + 2, held));
    check_counts(bench_gaps);
    check_taps_stopped();
    check_traffic(1000, 1000);
  endtask

  // A repeated number whose second constellation is tone 63 alone, in an echo band of that tone.
  // Of two whole slots only such a constellation completes with the tone that opened it.
  task automatic test_repeat_whole();
    int repeated;
    real first_tone0;
    int first_row;
    int second_row;
    start_system(200.0, 256, 63, 63, 0, 7, 2, 1, 1);
    wait_symbols(3.6);
    repeated = number_step_ahead(2, 0);
    tx_single_absolute = repeated;
    wait_burst_done(repeated - 1, "first of a repeated number");
    first_tone0 = last_burst_done.tone0_time;
    if (!(x_whole(repeated - 1) && x_whole(repeated) && x_done_time[repeated % 64] < first_tone0))
      fail($sformatf("constellation of transmit symbol %0d not whole before tone 0 of burst %0d, so the case was not reached",
                     repeated, repeated - 1));
    first_row = (repeated - 1) % KEPT_SYMBOLS;
    second_row = repeated % KEPT_SYMBOLS;
    if (model.const_re[first_row][63] == model.const_re[second_row][63]
        && model.const_im[first_row][63] == model.const_im[second_row][63])
      fail($sformatf("constellations of transmit symbols %0d and %0d agree at tone 63, so the case was not reached",
                     repeated - 1, repeated));
    wait_burst_done(repeated, "second of a repeated number");
    tx_single_absolute = -1;
    note($sformatf("repeated number, both constellations whole before its first burst: burst %0d has %0d flagged tones",
                   repeated, last_burst_done.flagged));
    if (!was_adapted(repeated))
      fail($sformatf("burst %0d, the second of a repeated number, not adapted although its constellation came whole",
                     repeated));
    check_counts(0);
    check_taps_stopped();
    check_traffic(1000, 1000);
  endtask

  // The AFE is reset just after an adapted burst n has handed its update to the engine, and on the
  // release starts a new transmit symbol at once, numbered n + 1 again. The receive symbol that
  // the resynchronization cuts carries n, and its flagged samples, at receive positions 886 to
  // 1087, lie in the gradient window while the update of burst n reads its half of grad_snap.
  task automatic test_update_reset();
    real lengths[3];
    int adapted_seen;
    int updated;
    int largest;
    real adapt_time;
    lengths = '{150.0, 350.0, 550.0};
    start_system(200.0, 202, 6, 63, 0, 7, 2, 1, 1);
    wait_symbols(4.6);
    foreach (lengths[i]) begin
      adapted_seen = adapt_events;
      wait (adapt_events > adapted_seen);
      updated = clean_bursts[$].symbol;
      adapt_time = last_adapt_time;
      afe_reset_pulse(lengths[i], 15);
      wait (flag_start_time > adapt_time);
      note($sformatf("AFE reset of %0.0f ns %0.3f us after burst %0d (number %0d) was adapted; the cut receive symbol carries %0d from %0.3f us on",
                     lengths[i], (flag_start_time - adapt_time) / 1000.0, clean_bursts[$].absolute, updated,
                     flag_start_symbol, flag_start_time / 1000.0));
      if (flag_start_symbol != updated)
        fail($sformatf("cut receive symbol numbered %0d, not %0d as the burst being updated, so the case was not reached",
                       flag_start_symbol, updated));
      if (flag_start_time - adapt_time > 20000.0)
        fail($sformatf("cut receive symbol began %0.3f us after the adaptation, so the case was not reached",
                       (flag_start_time - adapt_time) / 1000.0));
      wait_symbols(3.3);
    end
    read_update_cycles(largest);
    // The shortest update's IDFT alone takes 14,848 cycles, past the cut symbol's last sample
    if (real'(largest) * core_period < 20000.0 + 202.0 * SAMPLE_NS)
      fail($sformatf("update of %0d cycles ends before the cut receive symbol, so the case was not reached", largest));
    check_counts(bench_gaps);
    check_taps_stopped();
    check_traffic(2000, 2000);
  endtask

  // The same at the smallest OFFSET, L - 65, with the new transmit symbol numbered n, so that the
  // first whole receive symbol after the resynchronization has the number of the burst being
  // updated and begins while the update holds its half of grad_snap. Its window begins only after
  // the update's last tail group, so it is written and that burst is adapted, and so is the next.
  task automatic test_update_reset_whole();
    real lengths[2];
    int adapted_seen;
    int updated;
    int updated_absolute;
    int renumbered;
    int largest;
    real adapt_time;
    real whole_time;
    lengths = '{150.0, 550.0};
    start_system(200.0, LANES * 24 - 65, 6, 63, 0, 7, 2, 1, 1);
    wait_symbols(4.6);
    foreach (lengths[i]) begin
      adapted_seen = adapt_events;
      wait (adapt_events > adapted_seen);
      updated = clean_bursts[$].symbol;
      adapt_time = last_adapt_time;
      updated_absolute = clean_bursts[$].absolute;
      afe_reset_pulse(lengths[i], 14);
      wait (afe_current_absolute > updated_absolute + 1);
      renumbered = afe_current_absolute;
      // The constellation of the renumbered symbol, which the AFE model did not queue ahead
      tx_queue.push_back(afe_current.copy());
      // Its receive symbol begins OFFSET samples later
      whole_time = $realtime + real'(LANES * 24 - 65) * SAMPLE_NS;
      note($sformatf("AFE reset of %0.0f ns after burst %0d (number %0d) was adapted; transmit symbol %0d starts with number %0d, its receive symbol %0.3f us after the adaptation",
                     lengths[i], updated_absolute, updated, renumbered, absolute_number[renumbered % 64],
                     (whole_time - adapt_time) / 1000.0));
      if (absolute_number[renumbered % 64] != updated)
        fail($sformatf("transmit symbol %0d numbered %0d, not %0d, so the case was not reached",
                       renumbered, absolute_number[renumbered % 64], updated));
      // Every update takes at least its IDFT, 14,848 cycles (124 us)
      if (whole_time - adapt_time > 100000.0)
        fail($sformatf("receive symbol %0d began %0.3f us after the adaptation, so the case was not reached",
                       renumbered, (whole_time - adapt_time) / 1000.0));
      wait_burst_done(renumbered + 1, "after an AFE reset inside an update");
      if (!(x_whole(renumbered) && x_number[renumbered % 64] == updated))
        fail($sformatf("constellation of transmit symbol %0d not sent whole, so the case was not reached", renumbered));
      if (!was_adapted(renumbered))
        fail($sformatf("burst %0d (number %0d) not adapted, although its window came after the update that held its grad_snap half",
                       renumbered, updated));
      if (!was_adapted(renumbered + 1))
        fail($sformatf("burst %0d, the second after an AFE reset inside an update, not adapted", renumbered + 1));
      wait_symbols(1.5);
    end
    read_update_cycles(largest);
    if (real'(largest) * core_period < 100000.0)
      fail($sformatf("update of %0d cycles ends before the renumbered receive symbol begins, so the case was not reached", largest));
    check_counts(bench_gaps);
    check_taps_stopped();
    check_traffic(2000, 2000);
  endtask

  // ---------------------------------------------------------------------------
  // MAIN
  // ---------------------------------------------------------------------------
  initial begin
    real limit_ns;
    core_rst_n = 1;
    afe_rst_n = 1;
    apb_rst_n = 1;
    #0.1;
    limit_ns = 40.0 * SYMBOL_NS * real'(test_list.size());
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
        finish_run();
      end
    join_none
    foreach (test_list[i]) begin
      if (i > 0)
        clear_bench();
      note($sformatf("test %s", test_list[i]));
      case (test_list[i])
        "workload": test_workload();
        "throughput": test_throughput();
        "core_reset": test_core_reset();
        "afe_reset": test_afe_reset();
        "apb_reset": test_apb_reset();
        "min_resets": test_min_resets();
        "overflow": test_overflow();
        "apb": test_apb_rules();
        "limits": test_limits();
        "collisions": test_collisions();
        "scan_mode": test_scan_mode();
        "gap_cause": test_gap_cause();
        "late_stall": test_late_stall();
        "band_stall": test_band_stall();
        "tx_reset": test_tx_reset();
        "tx_renumber": test_tx_renumber();
        "renumber": test_renumber();
        "repeat_constellation": test_repeat_constellation();
        "long_stop": test_long_stop();
        "held_opening": test_held_opening();
        "repeat_whole": test_repeat_whole();
        "update_reset": test_update_reset();
        "update_reset_whole": test_update_reset_whole();
        default: fail($sformatf("unknown test %s", test_list[i]));
      endcase
    end
    finish_run();
  end

  // A chained test starts from the bench's own starting state, with a fresh model. The AFE and
  // line models run on, and the next power-up resets the block.
  task automatic clear_bench();
    checks_armed = 0;
    judging = 0;
    #(2.0 * SAMPLE_NS);
    // The last test's waiting samples are checked against its own model
    hi_waiting.delete();
    release_samples();
    model = new(LANES);
    registers_to_reset();
    tx_lead = 300;
    force_difference = 0;
    drop_first_once = 0;
    extra_first_once = 0;
    afe_clock_run = 1;
    tx_current = null;
    tx_queue.delete();
    tx_tone = FIRST_TONE;
    tx_keep_tone = 0;
    tx_late_mode = 0;
    tx_ready_check = 0;
    tx_hold_absolute = -1;
    tx_hold_at = FIRST_TONE;
    tx_single_absolute = -1;
    fft_queue.delete();
    fft_current = null;
    fft_tone = 0;
    fft_gappy = 0;
    fft_delay_min = 40;
    fft_delay_max = 400;
    fft_partial_bursts = 1;
    fft_late_next = 0;
    late_burst = null;
    late_strict = 0;
    fft_start_q = -1;
    threshold_burst = null;
    last_burst_done = null;
    tone_stall_tone = -1;
    tone_stall_until = 0.0;
    stall_burst = null;
    release_check_cycle = -1;
    tones_in_flight.delete();
    started_time.delete();
    started_number.delete();
    started_present.delete();
    collect_symbol = -1;
    out_last = -1;
    out_last_flagged = 1;
    out_resynchronized = 0;
    lock_seen_time = -1.0;
    relock_time = -1.0;
    sample_backpressure = 0;
    tone_backpressure = 0;
    tone_latency_strict = 0;
    measure_on = 0;
    clean_bursts.delete();
    adapt_events = 0;
    core_restarts = 0;
    afe_restarts = 0;
    bench_gaps = 0;
    samples_checked = 0;
    tones_checked = 0;
  endtask

  // Every gap cause unlocks the stream, and a core or APB reset also frees the constellations
  always @(negedge afe_clock_run)
    mark_unlock();
  always @(negedge afe_rst_n)
    mark_unlock();
  always @(negedge core_rst_n) begin
    mark_unlock();
    last_core_reset_time = $realtime;
  end
  // With RUN set the core starts again by itself after its reset
  always @(posedge core_rst_n)
    if (reg_control[0]) begin
      start_begin = $realtime;
      start_end = $realtime + 2000.0;
    end
  always @(negedge apb_rst_n) begin
    mark_unlock();
    last_stop_time = $realtime;
  end

  // Test mode with scan_en low: every domain runs on scan_clk through its clock mux, and each
  // reset comes straight from its port. The core must start and the flush must complete with
  // afe_clk stopped, which shows that the AFE side takes scan_clk.
  task automatic test_scan_mode();
    int waited;
    power_up(200.0);
    apb_write(ADDR_CONTROL, 32'h1);
    wait_running(1);
    waited = 0;
    while (!(afe_rx_ready && afe_tx_ready) && waited < 400) begin
      @(posedge scan_clk);
      waited++;
    end
    if (!(afe_rx_ready && afe_tx_ready))
      fail("scan mode: the AFE side did not leave its flush on scan_clk");
    apb_check(ADDR_ID, {24'h5EC000, 8'(LANES)}, "ID on scan_clk");
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (samples_waiting.size() > 0)
      fail($sformatf("%0d samples never checked: a TONE_HI was accepted and never left", samples_waiting.size()));
    $display("%s: %0d samples checked, %0d flagged; %0d tones checked, %0d flagged; %0d adapted bursts, %0d swaps",
             test_name, samples_checked, samples_flagged, tones_checked, tones_flagged,
             model.adapted_bursts, model.swaps);
    $display("%s: %0.3f ms simulated", test_name, $realtime / 1.0e6);
    print_latency_figures();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
