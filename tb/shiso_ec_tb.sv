`timescale 1ns / 1ps

module shiso_ec_tb;
  import shiso_ec_model_pkg::*;
  import shiso_ec_tb_pkg::*;

  localparam int LANES = 4;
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

  shiso_ec dut (.*);

  // RUN SETTINGS
  string test_name;
  bit    scan_mode_run;
  real core_period;
  bit afe_clock_run;
  bit finished;
  int errors;

  real trace_from;
  real trace_to;

  initial begin
    real value;
    trace_from = 1.0e12;
    trace_to = 0.0;
    if ($value$plusargs("trace_us=%f", value)) begin
      trace_from = value * 1000.0;
      trace_to = trace_from + 20000.0;
    end
    if ($value$plusargs("trace_until_us=%f", value))
      trace_to = value * 1000.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    scan_mode_run = test_name == "scan_mode";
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
      afe_tx_done = 1;
    end
    if (afe_rx_valid && afe_rx_ready) begin
      h_rx_ok[afe_slot % HIST] = 1;
      h_rx_time[afe_slot % HIST] = $realtime;
      afe_rx_done = 1;
    end
    afe_cycle++;
  end

  function automatic void afe_new_sample();
    int x;
    longint s;
    if (!afe_tx_done || !afe_rx_done)
      afe_drops++;
    if (afe_position >= SYMBOL_SAMPLES) begin
      if (afe_upcoming == null)
        afe_upcoming = line.make_symbol();
      afe_current = afe_upcoming;
      afe_upcoming = line.make_symbol();
      afe_position = 0;
      afe_current_absolute = afe_current.absolute;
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
      tx_queue.push_back(afe_upcoming);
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
      disturb();
    end
    // The extra first falls on a receive boundary, once the bench has seen the receive symbol
    // before it from its start
    if (afe_position == model.cfg.offset && extra_first_once && collect_symbol >= 0) begin
      afe_tx_first = 1;
      extra_first_once = 0;
      framing_boundary_absolute = afe_current.absolute - 1;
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
  bit tx_late_mode;
  bit tx_ready_check;
  int tx_ready_misses;
  real x_done_time[16];
  int x_done_absolute[16];

  initial begin
    tx_current = null;
    tx_tone = FIRST_TONE;
    tx_restart = 0;
    tx_late_mode = 0;
    tx_ready_check = 0;
    tx_ready_misses = 0;
    tx_tone_valid = 0;
    tx_tone_data = 0;
    tx_tone_index = 0;
    tx_tone_symbol = 0;
    tx_tone_last = 0;
    foreach (x_done_time[i]) begin
      x_done_time[i] = -1.0;
      x_done_absolute[i] = -1;
    end
  end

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

  typedef struct {
    tone_burst burst;
    int k;
    longint cycle;
  } tone_in_t;
  tone_in_t tones_in_flight[$];

  initial begin
    fft_current = null;
    fft_tone = 0;
    fft_gappy = 0;
    fft_delay_min = 40;
    fft_delay_max = 400;
    fft_partial_bursts = 1;
    fft_late_next = 0;
    late_burst = null;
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
  int out_last_receive_absolute;
  int samples_checked;
  int samples_flagged;
  int samples_out;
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
  longint measure_first_cycle;
  longint measure_last_cycle;
  int measure_count;
  bit measure_on;

  initial begin
    out_last = -1;
    out_last_flagged = 1;
    out_last_q = -1;
    out_last_receive_absolute = -1;
    samples_checked = 0;
    samples_flagged = 0;
    samples_out = 0;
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

  function automatic void receive_label(longint s, output int m, output int q, output int absolute);
    int p;
    p = h_position[s % HIST];
    model.receive_label(h_symbol[s % HIST], p, m, q);
    absolute = h_absolute[s % HIST] - ((p < model.cfg.offset) ? 1 : 0);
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
    burst.echo_clean = 0;
    burst.flagged = 0;
    burst.outputs = 0;
    burst.residual = 0.0;
    if (partial)
      for (int i = collect_q - 63; i < BODY_SAMPLES; i++)
        if (i >= 0)
          collect_body[i] = 0;
    fft_body(collect_body, line.fft_scale, burst.tone_re, burst.tone_im);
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

  function automatic void sample_out(int data, bit first, int symbol, bit gap);
    longint s;
    longint candidate;
    int m;
    int q;
    int absolute;
    int expected;
    int latency;
    bit found;
    bit broken;

    samples_out++;
    if (gap)
      samples_flagged++;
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
      receive_label(candidate, m, q, absolute);
      if (m == symbol && (q == 0) == first)
        found = 1;
    end
    if (!found) begin
      broken = 1;
      for (candidate = out_last + 1; candidate < afe_next && !found; candidate++)
        if (h_tx_ok[candidate % HIST]) begin
          receive_label(candidate, m, q, absolute);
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

    expected = model.sample(m, q, h_position[s % HIST], h_x[s % HIST], h_r[s % HIST]);
    if (!gap) begin
      samples_checked++;
      if (q >= 5 && model.last_difference(m, q - 5) == 40000 && model.active_coefficient(5) == 8192)
        wide_difference_cases++;
      if (expected != int'($signed(data[15:0])))
        fail($sformatf("sample mismatch at index %0d symbol %0d q %0d: expected %0d got %0d (x %0d r %0d)",
                       s, m, q, expected, $signed(data[15:0]), h_x[s % HIST], h_r[s % HIST]));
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
    out_last_receive_absolute = absolute;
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
    if (gap) begin
      tones_flagged++;
      burst.flagged++;
    end else begin
      tones_checked++;
      model.tone(symbol, k, burst.tone_re[k], burst.tone_im[k], z_re, z_im);
      if (echo) begin
        burst.echo_clean++;
        burst.residual += real'(z_re) * real'(z_re) + real'(z_im) * real'(z_im);
      end
      if (z_re != $signed(data[15:0]) || z_im != $signed(data[31:16]))
        fail($sformatf("tone mismatch symbol %0d index %0d: expected (%0d, %0d) got (%0d, %0d), Y (%0d, %0d)",
                       symbol, k, z_re, z_im, $signed(data[15:0]), $signed(data[31:16]),
                       burst.tone_re[k], burst.tone_im[k]));
    end

    // Adaptation decision after the last echo-band tone
    if (k == model.cfg.tone_hi && burst.echo_clean == model.cfg.tone_hi - model.cfg.tone_lo + 1) begin
      model.adapt(symbol);
      if (model.cfg.circ_adapt || model.cfg.tail_adapt) begin
        last_adapt_time = $realtime;
        adapt_events++;
      end
      burst.residual = burst.residual / real'(model.cfg.tone_hi - model.cfg.tone_lo + 1);
      clean_bursts.push_back(burst);
    end

    if (last) begin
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
    if (judging && tx_tone_valid && tx_tone_ready) begin
      model.constellation(tx_current.number, tx_tone, tx_current.const_re[tx_tone], tx_current.const_im[tx_tone]);
      if (tx_tone == LAST_TONE) begin
        x_done_time[tx_current.number] = $realtime;
        x_done_absolute[tx_current.number] = tx_current.absolute;
        tx_current = null;
        tx_tone = FIRST_TONE;
      end else
        tx_tone++;
    end

    // FFT tones
    if (judging && dmt_fft_valid && dmt_fft_ready) begin
      tone_in_t in;
      in.burst = fft_current;
      in.k = fft_tone;
      in.cycle = core_cycle;
      tones_in_flight.push_back(in);
      if (fft_tone == 0) begin
        fft_current.tone0_time = $realtime;
        fft_current.x_present = (x_done_absolute[fft_current.symbol] == fft_current.absolute)
                                && x_done_time[fft_current.symbol] > last_core_reset_time;
        fft_current.x_missing = x_done_time[fft_current.symbol] < last_core_reset_time;
      end
      if (fft_tone == model.cfg.tone_lo)
        fft_current.late = !(out_last_receive_absolute == fft_current.absolute
                             || (out_last_receive_absolute == fft_current.absolute + 1 && out_last_q < 150));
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
      if (tx_queue.size() > 0 && (!tx_late_mode || (fft_current != null && fft_tone < 40))) begin
        tx_current = tx_queue.pop_front();
        tx_tone = FIRST_TONE;
      end
    end
    tx_tone_valid = (tx_current != null);
    if (tx_current != null) begin
      tx_tone_data = {tx_current.const_im[tx_tone][15:0], tx_current.const_re[tx_tone][15:0]};
      tx_tone_index = tx_tone[5:0];
      tx_tone_symbol = tx_current.number[3:0];
      tx_tone_last = (tx_tone == LAST_TONE);
    end

    // FFT tone source
    if (fft_current == null && fft_queue.size() > 0 && $realtime >= fft_queue[0].ready_time) begin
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
    dmt_tone_ready = !(tone_backpressure && $urandom_range(2) == 0);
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
    reg_control[0] = 0;
    apb_write(ADDR_CONTROL, reg_control);
    wait_running(0);
    disturb();
  endtask

  task automatic core_start();
    disturb();
    model.set_config(register_config());
    reg_control[0] = 1;
    apb_write(ADDR_CONTROL, reg_control);
    wait_running(1);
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
    #(stopped_ns);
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
    model.core_reset();
    model.set_config(register_config());
    tones_in_flight.delete();
    tx_restart = 1;
    last_core_reset_time = $realtime;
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

  task automatic afe_reset_pulse(input real length_ns);
    @(negedge afe_clk);
    #1;
    disturb();
    afe_rst_n = 0;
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
  endtask

  // The reset takes the register file back to its reset values and stops the core
  task automatic apb_reset_pulse(input real length_ns, input bit access_after = 1);
    bit [31:0] data;
    bit slverr;
    bit done;
    disturb();
    apb_abort = 1;
    apb_rst_n = 0;
    registers_to_reset();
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
    disturb();
    bench_gaps++;
  endtask

  // The first pulse lets each reset synchronizer release once, so that the second gives every
  // asynchronous reset net a falling edge whatever the start state.
  task automatic power_up(input real length_ns);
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
    core_rst_n = 1;
    #(real'($urandom_range(40)));
    afe_rst_n = 1;
    #(real'($urandom_range(40)));
    apb_rst_n = 1;
    repeat (4)
      @(negedge apb_clk);
    checks_armed = 1;
  endtask

  task automatic check_registers_at_reset();
    apb_check(ADDR_ID, {24'h5EC000, 8'(LANES)}, "ID");
    apb_check(ADDR_CONTROL, 32'h0, "CONTROL reset value");
    apb_check(ADDR_TONE_RANGE, 32'h3F06, "TONE_RANGE reset value");
    apb_check(ADDR_OFFSET, 32'd256, "OFFSET reset value");
    apb_check(ADDR_STEP, 32'h0004_100C, "STEP reset value");
    apb_check(ADDR_MEM_ADDR, 32'h0, "MEM_ADDR reset value");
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
    for (int cluster = 0; cluster < 2; cluster++) begin
      for (int i = 0; i < 11; i++) begin
        core_restart(real'($urandom_range(4000, 500)));
        #(real'($urandom_range(6000, 1500)));
        afe_clock_stop(real'($urandom_range(4000, 1200)));
        #(real'($urandom_range(6000, 1500)));
      end
      wait_symbols(4.5);
    end

    // A stop of several symbols leaves stale constellations in both slots
    note("long core stop");
    clean_before = clean_bursts.size();
    core_restart(3.2 * SYMBOL_NS);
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
      afe_reset_pulse(200.0 + 50.0 * i);
    end
    wait_symbols(2.5);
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
    write_config(256, 6, 63, 0, 7, 2, 1, 1);
    core_start();
    check_sine(100, 32'h1234);
    apb_write(ADDR_MEM_ADDR, (SELECT_SINE << 12) | 100);
    apb_write(ADDR_MEM_DATA, sine_entry(100));
    model.sine[100] = sine_entry(100);
    wait_symbols(3.0);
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
      #(16.0 * SAMPLE_NS);
      sample_backpressure = 0;
      apb_read(ADDR_COUNTS, counts_after);
      if (counts_after[15:0] == counts_before[15:0])
        fail("no gap counted for an AFE overflow");
      disturb();
      bench_gaps++;
      wait_resync();
      wait_symbols(1.2);
    end

    // Framing errors
    disturb();
    drop_first_once = 1;
    bench_gaps++;
    wait_symbols(1.5);
    disturb();
    extra_first_once = 1;
    bench_gaps++;
    wait_symbols(2.5);
    check_counts(bench_gaps);
    check_traffic(3000, 1000);
  endtask

  task automatic test_apb_rules();
    bit [31:0] data;
    bit slverr;
    bit done;
    bit [11:0] unmapped[5];
    unmapped = '{12'h030, 12'h034, 12'h100, 12'h7FC, 12'hFFC};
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

  // ---------------------------------------------------------------------------
  // MAIN
  // ---------------------------------------------------------------------------
  initial begin
    real limit_ns;
    core_rst_n = 1;
    afe_rst_n = 1;
    apb_rst_n = 1;
    #0.1;
    limit_ns = 40.0 * SYMBOL_NS;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
        finish_run();
      end
    join_none
    case (test_name)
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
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
    $display("%s: %0d samples checked, %0d flagged; %0d tones checked, %0d flagged; %0d adapted bursts, %0d swaps",
             test_name, samples_checked, samples_flagged, tones_checked, tones_flagged,
             model.adapted_bursts, model.swaps);
    print_latency_figures();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule
