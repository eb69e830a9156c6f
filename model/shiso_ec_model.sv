package shiso_ec_model_pkg;

  localparam int SYMBOL_SAMPLES = 1088;
  localparam int PREFIX_SAMPLES = 64;
  localparam int BODY_SAMPLES = 1024;
  localparam int RING_ENTRIES = 512;
  localparam int CONST_TONES = 64;
  localparam int ERROR_SAMPLES = 128;
  localparam int ERROR_START = 896;
  localparam int SINE_WORDS = 256;
  localparam int KEPT_SYMBOLS = 16;

  // ROUNDING AND SATURATION
  function automatic longint rshr(longint value, int shift);
    if (shift == 0)
      return value;
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low = -(64'sd1 <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int sine_entry(int i);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * (real'(i) + 0.5) / 1024.0;
    return int'($floor(32767.0 * $sin(angle) + 0.5));
  endfunction

  // CONFIGURATION
  typedef struct {
    int tone_lo;
    int tone_hi;
    int offset;
    int circ_shift;
    int tail_shift;
    int err_shift;
    bit circ_adapt;
    bit tail_adapt;
  } config_t;

  function automatic config_t reset_config();
    config_t cfg;
    cfg.tone_lo = 6;
    cfg.tone_hi = 63;
    cfg.offset = 256;
    cfg.circ_shift = 12;
    cfg.tail_shift = 16;
    cfg.err_shift = 4;
    cfg.circ_adapt = 0;
    cfg.tail_adapt = 0;
    return cfg;
  endfunction

  typedef struct {
    int symbol;
    int absolute;
    int coef[256];
  } broadcast_t;

  // GAP_CAUSE fields
  localparam bit [5:0] CAUSE_CLOCK_LOST = 6'h01;
  localparam bit [5:0] CAUSE_OVERFLOW = 6'h02;
  localparam bit [5:0] CAUSE_FRAMING = 6'h04;
  localparam bit [5:0] CAUSE_STOPPED = 6'h08;
  localparam bit [5:0] CAUSE_CORE_RESET = 6'h10;
  localparam bit [5:0] CAUSE_AFE_RESET = 6'h20;

  function automatic string cause_names(bit [5:0] value);
    string names[6];
    string text;
    names = '{"CLOCK_LOST", "OVERFLOW", "FRAMING", "STOPPED", "CORE_RESET", "AFE_RESET"};
    text = "";
    for (int i = 0; i < 6; i++)
      if (value[i])
        text = (text == "") ? names[i] : {text, " ", names[i]};
    return (text == "") ? "none" : text;
  endfunction

  class shiso_ec_model;
    int lanes;
    int taps;
    config_t cfg;

    // Tap state
    int echo_re[CONST_TONES];
    int echo_im[CONST_TONES];
    int tail[256];
    int coef_active[256];
    broadcast_t pending[$];

    // Sample path state. Receive symbols and constellations are kept by their absolute count,
    // since a repeated number names two symbols.
    int ring[RING_ENTRIES];
    int difference[KEPT_SYMBOLS][SYMBOL_SAMPLES];

    // Memories loaded from outside
    int sine[SINE_WORDS];
    int const_re[KEPT_SYMBOLS][CONST_TONES];
    int const_im[KEPT_SYMBOLS][CONST_TONES];
    int const_absolute[KEPT_SYMBOLS];

    // Gap causes recorded in the APB domain
    bit [5:0] gap_cause;

    // Burst errors
    int error_re[CONST_TONES];
    int error_im[CONST_TONES];
    int error_window[ERROR_SAMPLES];
    int adapted_bursts;
    int swaps;

    function new(int lane_count);
      lanes = lane_count;
      taps = lane_count * 24;
      cfg = reset_config();
      for (int i = 0; i < SINE_WORDS; i++)
        sine[i] = sine_entry(i);
      foreach (ring[i])
        ring[i] = 0;
      foreach (difference[m, q])
        difference[m][q] = 0;
      foreach (const_re[m, k]) begin
        const_re[m][k] = 0;
        const_im[m][k] = 0;
      end
      foreach (const_absolute[m])
        const_absolute[m] = -1;
      adapted_bursts = 0;
      swaps = 0;
      gap_cause = 6'h00;
      core_reset();
    endfunction

    // A core reset clears both tap sets, both banks and the pending swap
    function void core_reset();
      foreach (echo_re[k]) begin
        echo_re[k] = 0;
        echo_im[k] = 0;
        error_re[k] = 0;
        error_im[k] = 0;
      end
      foreach (tail[j]) begin
        tail[j] = 0;
        coef_active[j] = 0;
      end
      pending.delete();
      adapted_bursts = 0;
    endfunction

    function void set_config(config_t value);
      cfg = value;
    endfunction

    // GAP CAUSE REGISTER
    // A cause seen in the core needs the core clock, and a stream cause also needs the stream
    // in CORE_RUN. The reset ports and CONTROL.RUN are seen in the APB domain whatever the core does.
    function void stop_written();
      gap_cause |= CAUSE_STOPPED;
    endfunction

    function void core_reset_asserted();
      gap_cause |= CAUSE_CORE_RESET;
    endfunction

    function void afe_reset_asserted();
      gap_cause |= CAUSE_AFE_RESET;
    endfunction

    // The quiet count runs only on the gated clock, and its end is masked while the AFE reset is seen
    function void afe_clock_lost(bit core_clock_runs, bit afe_reset_seen);
      if (core_clock_runs && !afe_reset_seen)
        gap_cause |= CAUSE_CLOCK_LOST;
    endfunction

    // During a stop or another gap the FIFOs fill by design, so only a running stream records
    function void stream_broken(bit [5:0] cause, bit stream_runs);
      if (stream_runs)
        gap_cause |= cause & (CAUSE_OVERFLOW | CAUSE_FRAMING);
    endfunction

    function void gap_cause_write(bit [31:0] data, bit [3:0] strobe);
      if (strobe == 4'hF)
        gap_cause &= ~data[5:0];
    endfunction

    // An APB reset clears every bit, and then records again what is still asserted or requested:
    // a reset port held past the release, or a core request not yet acknowledged.
    function void apb_reset(bit [5:0] still_asserted);
      gap_cause = still_asserted;
    endfunction

    // RECEIVE FRAMING
    // A receive symbol carries the number of the transmit symbol that holds its boundary, so a
    // sample with p < OFFSET takes the previous transmit symbol's number. Only a stream that
    // resynchronized after that boundary counts down from its own symbol's number instead.
    function void receive_label(int symbol, int previous_symbol, bit resynchronized, int position,
                                output int receive_symbol, output int receive_position);
      if (position >= cfg.offset) begin
        receive_symbol = symbol;
        receive_position = position - cfg.offset;
      end else begin
        receive_symbol = resynchronized ? (symbol + 15) % 16 : previous_symbol;
        receive_position = position + SYMBOL_SAMPLES - cfg.offset;
      end
    endfunction

    // TAIL FIR
    // One processed sample pair: ring read and capture, swap at the receive boundary, correction.
    function int sample(int receive_symbol, int receive_absolute, int receive_position, int position, int x, int r);
      int d;
      longint accumulator;
      int first_tap;
      int row;
      row = receive_absolute % KEPT_SYMBOLS;
      d = 0;
      if (position < cfg.offset)
        d = x - ring[position];
      if (position >= PREFIX_SAMPLES && position < PREFIX_SAMPLES + cfg.offset)
        ring[position - PREFIX_SAMPLES] = x;

      if (receive_position == 0) begin
        for (int q = 0; q < SYMBOL_SAMPLES; q++)
          difference[row][q] = 0;
        boundary(receive_symbol, receive_absolute);
      end
      difference[row][receive_position] = d;

      accumulator = 0;
      first_tap = (receive_position < taps - 1) ? receive_position : taps - 1;
      for (int j = 0; j <= first_tap; j++)
        accumulator += longint'(coef_active[j]) * longint'(difference[row][receive_position - j]);
      return int'(saturate(longint'(r) - rshr(accumulator, 15), 16));
    endfunction

    // Bank swap at a receive boundary. A broadcast of the burst just before this boundary
    // cannot have ended in the block yet, so it stays queued. Of the others only the newest
    // is held by the loading banks.
    function void boundary(int receive_symbol, int receive_absolute);
      int newest;
      newest = -1;
      foreach (pending[e])
        if (receive_absolute - pending[e].absolute != 1)
          newest = e;
      if (newest < 0)
        return;
      for (int e = 0; e < newest; e++)
        void'(pending.pop_front());
      if (((receive_symbol - pending[0].symbol - 2 + 32) % 16) < 8) begin
        coef_active = pending[0].coef;
        void'(pending.pop_front());
        swaps++;
      end
    endfunction

    function int active_coefficient(int j);
      return coef_active[j];
    endfunction

    function int last_difference(int receive_absolute, int receive_position);
      return difference[receive_absolute % KEPT_SYMBOLS][receive_position];
    endfunction

    // TRANSMIT CONSTELLATIONS
    function void constellation(int absolute, int k, int re, int im);
      int row;
      row = absolute % KEPT_SYMBOLS;
      if (const_absolute[row] != absolute) begin
        const_absolute[row] = absolute;
        for (int i = 0; i < CONST_TONES; i++) begin
          const_re[row][i] = 0;
          const_im[row][i] = 0;
        end
      end
      const_re[row][k] = re;
      const_im[row][k] = im;
    endfunction

    function bit has_constellation(int absolute);
      return const_absolute[absolute % KEPT_SYMBOLS] == absolute;
    endfunction

    // CIRCULAR SYNTHESIZER
    // absolute is the count of the transmit symbol whose constellation the burst uses
    function void tone(int absolute, int k, int y_re, int y_im, output int z_re, output int z_im);
      longint h_re;
      longint h_im;
      longint p_re;
      longint p_im;
      int row;
      row = absolute % KEPT_SYMBOLS;
      z_re = y_re;
      z_im = y_im;
      if (k >= cfg.tone_lo && k <= cfg.tone_hi) begin
        h_re = longint'(echo_re[k]) >>> 14;
        h_im = longint'(echo_im[k]) >>> 14;
        p_re = h_re * const_re[row][k] - h_im * const_im[row][k];
        p_im = h_re * const_im[row][k] + h_im * const_re[row][k];
        z_re = int'(saturate(longint'(y_re) - rshr(p_re, 15), 16));
        z_im = int'(saturate(longint'(y_im) - rshr(p_im, 15), 16));
        error_re[k] = z_re;
        error_im[k] = z_im;
      end
    endfunction

    // Z(k) with the constellation of another transmit symbol, leaving the recorded errors alone
    function void tone_value(int absolute, int k, int y_re, int y_im, output int z_re, output int z_im);
      longint h_re;
      longint h_im;
      longint p_re;
      longint p_im;
      int row;
      row = absolute % KEPT_SYMBOLS;
      h_re = longint'(echo_re[k]) >>> 14;
      h_im = longint'(echo_im[k]) >>> 14;
      p_re = h_re * const_re[row][k] - h_im * const_im[row][k];
      p_im = h_re * const_im[row][k] + h_im * const_re[row][k];
      z_re = int'(saturate(longint'(y_re) - rshr(p_re, 15), 16));
      z_im = int'(saturate(longint'(y_im) - rshr(p_im, 15), 16));
    endfunction

    // SINE TABLE
    function int sine_value(int angle);
      int index;
      index = angle & 255;
      case ((angle >> 8) & 3)
        0: return sine[index];
        1: return sine[255 - index];
        2: return -sine[index];
        default: return -sine[255 - index];
      endcase
    endfunction

    // UPDATE ENGINE
    // Runs once for an adapted burst, with the errors recorded by tone(). The burst's receive
    // symbol and the transmit symbol of its constellation share the absolute count.
    function void adapt(int symbol, int absolute);
      longint gradient_re;
      longint gradient_im;
      longint accumulator;
      int angle;
      int d_half;
      int q;
      int row;
      broadcast_t entry;

      row = absolute % KEPT_SYMBOLS;
      if (!cfg.circ_adapt && !cfg.tail_adapt)
        return;
      adapted_bursts++;

      // Circular update
      if (cfg.circ_adapt) begin
        for (int k = cfg.tone_lo; k <= cfg.tone_hi; k++) begin
          gradient_re = longint'(error_re[k]) * const_re[row][k] + longint'(error_im[k]) * const_im[row][k];
          gradient_im = longint'(error_im[k]) * const_re[row][k] - longint'(error_re[k]) * const_im[row][k];
          echo_re[k] = int'(saturate(longint'(echo_re[k]) + rshr(gradient_re, cfg.circ_shift), 32));
          echo_im[k] = int'(saturate(longint'(echo_im[k]) + rshr(gradient_im, cfg.circ_shift), 32));
        end
      end

      if (!cfg.tail_adapt)
        return;

      // Time-domain error
      for (int n = 0; n < ERROR_SAMPLES; n++) begin
        accumulator = 0;
        for (int k = cfg.tone_lo; k <= cfg.tone_hi; k++) begin
          angle = (k * (ERROR_START + n)) % 1024;
          accumulator += longint'(error_re[k]) * sine_value((angle + 256) % 1024)
                       - longint'(error_im[k]) * sine_value(angle);
        end
        error_window[n] = int'(saturate(rshr(accumulator, 15 + cfg.err_shift), 16));
      end

      // Tail gradient and update
      for (int j = 0; j < taps; j++) begin
        accumulator = 0;
        for (int n = 0; n < ERROR_SAMPLES; n++) begin
          q = PREFIX_SAMPLES + ERROR_START + n - j;
          d_half = int'(saturate((longint'(difference[row][q]) + 1) >>> 1, 16));
          accumulator += longint'(error_window[n]) * d_half;
        end
        tail[j] = int'(saturate(longint'(tail[j]) + rshr(accumulator, cfg.tail_shift), 32));
      end

      // Broadcast to the loading banks
      entry.symbol = symbol;
      entry.absolute = absolute;
      foreach (entry.coef[j])
        entry.coef[j] = (j < taps) ? (tail[j] >>> 16) : 0;
      pending.push_back(entry);
    endfunction

  endclass

endpackage
