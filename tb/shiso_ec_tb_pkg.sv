package shiso_ec_tb_pkg;

  localparam real PI = 3.14159265358979323846;
  localparam int SYMBOL_SAMPLES = 1088;
  localparam int BODY_SAMPLES = 1024;
  localparam int FIRST_TONE = 6;
  localparam int LAST_TONE = 63;
  localparam int HISTORY = 4096;

  function automatic int clamp16(real value);
    real rounded;
    rounded = $floor(value + 0.5);
    if (rounded > 32767.0)
      return 32767;
    if (rounded < -32768.0)
      return -32768;
    return int'(rounded);
  endfunction

  // One transmit symbol: constellation and samples, prefix first
  class dmt_symbol;
    int number;
    int absolute;
    int const_re[64];
    int const_im[64];
    int samples[SYMBOL_SAMPLES];

    // The transmitter keeps its own copy, so that a later change of the AFE's numbering does
    // not reach a constellation already queued
    function dmt_symbol copy();
      dmt_symbol other;
      other = new();
      other.number = number;
      other.absolute = absolute;
      other.const_re = const_re;
      other.const_im = const_im;
      other.samples = samples;
      return other;
    endfunction
  endclass

  // LINE MODEL
  // Upstream DMT source, echo path and downstream signal as seen by the AFE.
  class dmt_line;
    real body_gain;
    real fft_scale;
    real cosine[BODY_SAMPLES];
    real echo[];
    int x_history[HISTORY];
    int history_count;
    int next_number;
    int next_absolute;
    int number_step[int];          // number increment ahead of a symbol, by absolute count
    int noise_amplitude;
    real downstream_amplitude;
    int downstream_tones[$];
    real downstream_phase[$];
    longint downstream_index;

    bit [31:0] line_seed;

    function int line_random();
      line_seed = line_seed * 32'd1103515245 + 32'd12345;
      return int'(line_seed[30:16]);
    endfunction

    function new(int echo_taps, real echo_amplitude, real echo_decay);
      body_gain = 0.05;
      fft_scale = 1.0 / (body_gain * real'(BODY_SAMPLES / 2));
      for (int i = 0; i < BODY_SAMPLES; i++)
        cosine[i] = $cos(2.0 * PI * real'(i) / real'(BODY_SAMPLES));
      // The echo path is the same in every run, so that the convergence check has a fixed margin
      echo = new[echo_taps];
      line_seed = 32'd12345;
      for (int i = 0; i < echo_taps; i++)
        echo[i] = echo_amplitude * $exp(-real'(i) / echo_decay) * (real'(line_random() % 2001) / 1000.0 - 1.0);
      foreach (x_history[i])
        x_history[i] = 0;
      history_count = 0;
      next_number = 0;
      next_absolute = 0;
      noise_amplitude = 2;
      downstream_amplitude = 120.0;
      downstream_tones = '{97, 131, 174, 233, 301};
      foreach (downstream_tones[i])
        downstream_phase.push_back(real'($urandom_range(1000)) / 1000.0 * 2.0 * PI);
      downstream_index = 0;
    endfunction

    // Random 16-QAM points on the upstream tones, then the body by inverse DFT
    function dmt_symbol make_symbol();
      dmt_symbol symbol;
      real body[BODY_SAMPLES];
      int levels[4];
      levels = '{-12000, -4000, 4000, 12000};
      symbol = new();
      if (number_step.exists(next_absolute))
        next_number = (next_number + number_step[next_absolute] + 15) % 16;
      symbol.number = next_number;
      symbol.absolute = next_absolute;
      next_number = (next_number + 1) % 16;
      next_absolute++;
      foreach (symbol.const_re[k]) begin
        symbol.const_re[k] = 0;
        symbol.const_im[k] = 0;
      end
      for (int k = FIRST_TONE; k <= LAST_TONE; k++) begin
        symbol.const_re[k] = levels[$urandom_range(3)];
        symbol.const_im[k] = levels[$urandom_range(3)];
      end
      for (int b = 0; b < BODY_SAMPLES; b++) begin
        body[b] = 0.0;
        for (int k = FIRST_TONE; k <= LAST_TONE; k++)
          body[b] += real'(symbol.const_re[k]) * cosine[(k * b) % BODY_SAMPLES]
                   - real'(symbol.const_im[k]) * cosine[(k * b + 768) % BODY_SAMPLES];
      end
      for (int p = 0; p < SYMBOL_SAMPLES; p++)
        symbol.samples[p] = clamp16(body_gain * body[(p + BODY_SAMPLES - 64) % BODY_SAMPLES]);
      return symbol;
    endfunction

    // Receive sample paired with transmit sample x: echo of the line plus downstream
    function int receive(int x);
      real value;
      x_history[history_count % HISTORY] = x;
      value = 0.0;
      for (int i = 0; i < echo.size(); i++)
        if (history_count - i >= 0)
          value += echo[i] * real'(x_history[(history_count - i) % HISTORY]);
      history_count++;
      foreach (downstream_tones[i])
        value += downstream_amplitude * $cos(2.0 * PI * real'(downstream_tones[i]) * real'(downstream_index % BODY_SAMPLES) / real'(BODY_SAMPLES) + downstream_phase[i]);
      downstream_index++;
      if (noise_amplitude > 0)
        value += real'($urandom_range(2 * noise_amplitude)) - real'(noise_amplitude);
      return clamp16(value);
    endfunction
  endclass

  // One FFT burst toward the block, with what the bench expects of its flags
  class tone_burst;
    int symbol;
    int absolute;
    int tone_re[512];
    int tone_im[512];
    real ready_time;
    real collect_time;
    bit partial;
    bit late;
    bit x_present;
    bit x_missing;
    bit x_taken;
    bit echo_flag_seen;
    bit echo_mismatch;
    int past_tones;
    int early_tones;
    int start_q;
    int start_delay;
    longint start_cycle;
    real tone0_time;
    int echo_clean;
    int flagged;
    int outputs;
    real residual;
  endclass

  // FFT MODEL
  // Real 1024-point FFT of one receive body, scaled and rounded to 16-bit parts.
  function automatic void fft_body(input int body[BODY_SAMPLES], input real scale,
                                   output int tone_re[512], output int tone_im[512]);
    real re[BODY_SAMPLES];
    real im[BODY_SAMPLES];
    real w_re;
    real w_im;
    real t_re;
    real t_im;
    int j;
    int bit_index;
    int half;
    for (int i = 0; i < BODY_SAMPLES; i++) begin
      j = 0;
      for (bit_index = 0; bit_index < 10; bit_index++)
        if (i & (1 << bit_index))
          j |= 1 << (9 - bit_index);
      re[j] = real'(body[i]);
      im[j] = 0.0;
    end
    for (int size = 2; size <= BODY_SAMPLES; size *= 2) begin
      half = size / 2;
      for (int start = 0; start < BODY_SAMPLES; start += size)
        for (int i = 0; i < half; i++) begin
          w_re = $cos(2.0 * PI * real'(i) / real'(size));
          w_im = -$sin(2.0 * PI * real'(i) / real'(size));
          t_re = w_re * re[start + i + half] - w_im * im[start + i + half];
          t_im = w_re * im[start + i + half] + w_im * re[start + i + half];
          re[start + i + half] = re[start + i] - t_re;
          im[start + i + half] = im[start + i] - t_im;
          re[start + i] += t_re;
          im[start + i] += t_im;
        end
    end
    for (int k = 0; k < 512; k++) begin
      tone_re[k] = clamp16(re[k] * scale);
      tone_im[k] = clamp16(im[k] * scale);
    end
  endfunction

endpackage
