// ============================================================================
// dawlish_model_pkg.sv : reference model of channels and realigner
// ============================================================================

package dawlish_model_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int CORDIC_STAGES   = 14;
  localparam int BLOCK_PAIRS     = 256;
  localparam int GI_PAIRS        = 32;
  localparam int DECISION_PAIR   = 40;
  localparam int MOVE_PAIR       = 160;
  localparam int SEARCH_BLANKING = 64;

  localparam int STATE_IDLE    = 0;
  localparam int STATE_SEARCH  = 1;
  localparam int STATE_ACQUIRE = 2;
  localparam int STATE_TRACK   = 3;

  localparam bit [127:0] GA128_BITS = 128'h6af365fc950c65fc950c9a03950c65fc;
  localparam bit [127:0] GB128_BITS = 128'h6af365fc950c65fc6af365fc6af39a03;
  localparam bit [63:0]  GA64_BITS  = 64'he414e4eb1bebe4eb;

  // Efficient Golay generator, shared by Ga128 and Gb128
  localparam int GOLAY_DELAY [7]  = '{1, 8, 2, 4, 16, 32, 64};
  localparam int GOLAY_WEIGHT [7] = '{-1, -1, -1, -1, 1, -1, -1};

  // Rotator arctangents, 2^18 units a turn
  localparam int ROTATOR_ATAN [14] = '{32768, 19344, 10221, 5188, 2604, 1303, 652,
                                       326, 163, 81, 41, 20, 10, 5};

  // Vectoring arctangents, 2^16 units a turn
  localparam int VECTOR_ATAN [14]  = '{8192, 4836, 2555, 1297, 651, 326, 163,
                                       81, 41, 20, 10, 5, 3, 1};

  // ==========================================================================
  // Arithmetic functions
  // ==========================================================================

  function automatic longint wrap_signed(longint value, int bits);
    longint modulus;
    longint result;
    modulus = longint'(1) << bits;
    result  = value & (modulus - 1);
    if (result >= (modulus >> 1))
      result = result - modulus;
    return result;
  endfunction

  function automatic longint wrap_unsigned(longint value, int bits);
    return value & ((longint'(1) << bits) - 1);
  endfunction

  function automatic int ga128(int index);
    return GA128_BITS[127 - index] ? -1 : 1;
  endfunction

  function automatic int gb128(int index);
    return GB128_BITS[127 - index] ? -1 : 1;
  endfunction

  function automatic int ga64(int index);
    return GA64_BITS[63 - index] ? -1 : 1;
  endfunction

  function automatic int magnitude(longint i, longint q);
    longint a;
    longint b;
    a = (i < 0) ? -i : i;
    b = (q < 0) ? -q : q;
    if (a >= b)
      return int'(a + (b >> 1));
    return int'(b + (a >> 1));
  endfunction

  function automatic int sign_of(int value);
    return (value >= 0) ? 1 : -1;
  endfunction

  function automatic int saturate_output(longint value);
    if (value > 511)
      return 511;
    if (value < -511)
      return -511;
    return int'(value);
  endfunction

  // Vectoring CORDIC of the acquisition, 16-bit angle
  function automatic int vector_angle(int in_i, int in_q);
    longint x;
    longint y;
    longint x_old;
    longint y_old;
    int     angle;
    x     = in_i;
    y     = in_q;
    angle = 0;
    if (in_i < 0) begin
      x     = -in_i;
      y     = -in_q;
      angle = 32768;
    end
    for (int i = 0; i < 14; i++) begin
      x_old = x;
      y_old = y;
      if (y_old >= 0) begin
        x     = wrap_signed(x_old + (y_old >>> i), 18);
        y     = wrap_signed(y_old - (x_old >>> i), 18);
        angle = angle + VECTOR_ATAN[i];
      end
      else begin
        x     = wrap_signed(x_old - (y_old >>> i), 18);
        y     = wrap_signed(y_old + (x_old >>> i), 18);
        angle = angle - VECTOR_ATAN[i];
      end
    end
    return int'(wrap_unsigned(angle, 16));
  endfunction

  // Rotation of one sample by the negative of a 24-bit phase
  function automatic void rotate_sample(int in_i, int in_q, longint phase,
                                        output int out_i, output int out_q);
    longint theta;
    longint quadrant;
    longint x;
    longint y;
    longint z;
    longint x_old;
    longint y_old;
    longint direction;
    theta    = wrap_unsigned(phase, 24) >> 6;
    quadrant = wrap_unsigned(theta + 32768, 18) >> 16;
    case (quadrant)
      0: begin x =  8 * in_i; y =  8 * in_q; end
      1: begin x =  8 * in_q; y = -8 * in_i; end
      2: begin x = -8 * in_i; y = -8 * in_q; end
      default: begin x = -8 * in_q; y =  8 * in_i; end
    endcase
    x = wrap_signed(x, 14);
    y = wrap_signed(y, 14);
    z = wrap_signed(-(theta - (quadrant << 16)), 18);
    for (int i = 0; i < CORDIC_STAGES; i++) begin
      x_old     = x;
      y_old     = y;
      direction = (z >= 0) ? 1 : -1;
      x         = wrap_signed(x_old - direction * (y_old >>> i), 14);
      y         = wrap_signed(y_old + direction * (x_old >>> i), 14);
      z         = wrap_signed(z - direction * ROTATOR_ATAN[i], 18);
    end
    out_i = saturate_output(x >>> 2);
    out_q = saturate_output(y >>> 2);
  endfunction

  // pi/2 removal for symbol index k
  function automatic void derotate_symbol(int in_i, int in_q, int k,
                                          output int out_i, output int out_q);
    case (k & 3)
      0: begin out_i =  in_i; out_q =  in_q; end
      1: begin out_i =  in_q; out_q = -in_i; end
      2: begin out_i = -in_i; out_q = -in_q; end
      default: begin out_i = -in_q; out_q =  in_i; end
    endcase
  endfunction

  // ==========================================================================
  // Channel settings
  // ==========================================================================

  class channel_settings;
    bit enable;
    bit qpsk;
    int kp;
    int ki;
    int weak_limit;
    int peak_threshold;
    int gi_threshold;

    function new();
      set_control(32'h4560);
      peak_threshold = 16'h1000;
      gi_threshold   = 16'h1000;
    endfunction

    function void set_control(bit [31:0] value);
      enable     = value[0];
      qpsk       = value[1];
      kp         = value[7:4];
      ki         = value[11:8];
      weak_limit = value[15:12];
    endfunction

    function channel_settings copy();
      channel_settings other;
      other = new();
      other.enable         = enable;
      other.qpsk           = qpsk;
      other.kp             = kp;
      other.ki             = ki;
      other.weak_limit     = weak_limit;
      other.peak_threshold = peak_threshold;
      other.gi_threshold   = gi_threshold;
      return other;
    endfunction
  endclass

  // ==========================================================================
  // Delivered block
  // ==========================================================================

  class rx_block;
    int          channel;
    int          session;
    int          index;
    int          first_symbol;
    int          count;
    bit [39:0]   words [BLOCK_PAIRS];
    int          symbols0 [BLOCK_PAIRS];
    int          symbols1 [BLOCK_PAIRS];

    function new(int channel_number, int session_number, int block_index, int symbol);
      channel      = channel_number;
      session      = session_number;
      index        = block_index;
      first_symbol = symbol;
      count        = 0;
    endfunction
  endclass

  // ==========================================================================
  // Sample and pair records
  // ==========================================================================

  typedef struct {
    int i;
    int q;
    int symbol;
  } sample_t;

  typedef struct {
    sample_t s0;
    sample_t s1;
    int      position;
    bit      tracked;
    longint  number;
  } pair_t;

  typedef struct {
    int      i0;
    int      q0;
    int      i1;
    int      q1;
    int      position;
    bit      tracked;
    int      symbol;
    int      symbol1;
    longint  number;
  } rotated_t;

  // ==========================================================================
  // Channel model
  // ==========================================================================

  class channel_model;
    int              channel;
    channel_settings settings;

    // aligner
    sample_t  held [$];
    sample_t  last_sample1;
    longint   pair_count;
    bit       aligner_tracking;
    int       next_position;
    int       pending_moves;
    bit       entry_armed;
    longint   entry_pair;
    bit       entry_drop;

    // correlator and acquisition
    int       history_i [7][128];
    int       history_q [7][128];
    longint   sample_count;
    int       state;
    longint   blank_until;
    bit       window_open;
    longint   window_start;
    longint   window_best;
    int       window_best_magnitude;
    int       window_best_angle;
    int       peak_count;
    longint   next_peak;
    int       last_angle;
    int       differences [$];
    longint   marker_sample;

    // phase accumulator
    longint   acc;
    longint   step;
    longint   fw;
    longint   pending_acc;
    longint   pending_fw;
    int       quarter_turn;
    int       next_quarter_turn;

    // rotators and loop
    rotated_t rotator_pipe [$];
    bit       error_tracked;
    int       error0;
    int       error1;
    int       pair_sum;
    longint   proportional;
    longint   integrator;
    longint   correction;

    // GI detector
    int       gi_i [66];
    int       gi_q [66];
    int       weak_count;

    // delivered words
    int       session;
    rx_block  blocks [$];
    rx_block  current;
    int       block_index;

    // counts
    int       drops;
    int       repeats;
    int       entry_drops;
    int       track_entries;
    int       lane_events;
    int       weak_losses;
    int       decisions_late;
    int       decisions_early;
    int       weak_blocks;
    longint   entry_pairs [$];
    longint   move_pairs [$];

    // pending settings change, applied at a pair number
    channel_settings next_settings;
    longint          next_settings_pair;

    function new(int channel_number);
      channel  = channel_number;
      settings = new();
      session  = 0;
      reset();
    endfunction

    // ========================================================================
    // Core reset
    // ========================================================================

    function void reset();
      held.delete();
      last_sample1       = '{0, 0, 0};
      pair_count         = 0;
      aligner_tracking   = 0;
      next_position      = 0;
      pending_moves      = 0;
      entry_armed        = 0;
      entry_pair         = 0;
      entry_drop         = 0;
      foreach (history_i[k, n]) begin
        history_i[k][n] = 0;
        history_q[k][n] = 0;
      end
      sample_count       = 0;
      state              = settings.enable ? STATE_SEARCH : STATE_IDLE;
      blank_until        = 2 * SEARCH_BLANKING;
      window_open        = 0;
      peak_count         = 0;
      differences.delete();
      acc                = 0;
      step               = 0;
      quarter_turn       = 0;
      fw                 = 0;
      rotator_pipe.delete();
      error_tracked      = 0;
      error0             = 0;
      error1             = 0;
      pair_sum           = 0;
      proportional       = 0;
      integrator         = 0;
      correction         = 0;
      foreach (gi_i[k]) begin
        gi_i[k] = 0;
        gi_q[k] = 0;
      end
      weak_count         = 0;
      current            = null;
      block_index        = 0;
      drops              = 0;
      repeats            = 0;
      entry_drops        = 0;
      track_entries      = 0;
      // the read side leaves a core reset flushed, one lane event
      lane_events        = 1;
      weak_losses        = 0;
      decisions_late     = 0;
      decisions_early    = 0;
      weak_blocks        = 0;
      next_settings      = null;
      session            = session + 1;
    endfunction

    // ========================================================================
    // Settings
    // ========================================================================

    function void load_settings(channel_settings value);
      settings = value.copy();
      if (!settings.enable) begin
        leave_track();
        state = STATE_IDLE;
      end
      else if (state == STATE_IDLE)
        enter_search();
    endfunction

    // Loads the settings at the advance of a given pair, as a commit would
    function void schedule_settings(channel_settings value, longint pair_number);
      next_settings      = value.copy();
      next_settings_pair = pair_number;
    endfunction

    // ========================================================================
    // Lane events
    // ========================================================================

    // A flush that starts in core reset merges with the core's own.
    function void lane_flush(bit counted = 1);
      held.delete();
      if (counted)
        lane_events = lane_events + 1;
      leave_track();
      if (state != STATE_IDLE)
        enter_search();
    endfunction

    function void lane_overflow();
      lane_events = lane_events + 1;
      lose_lock();
    endfunction

    // Gap of more than 256 cycles without an advance
    function void lose_lock();
      leave_track();
      if (state != STATE_IDLE)
        enter_search();
    endfunction

    function void leave_track();
      if (state == STATE_TRACK)
        current = null;
      aligner_tracking = 0;
      entry_armed      = 0;
      pending_moves    = 0;
    endfunction

    function void enter_search();
      state       = STATE_SEARCH;
      blank_until = 2 * (pair_count + SEARCH_BLANKING);
      window_open = 0;
      peak_count  = 0;
      differences.delete();
    endfunction

    // ========================================================================
    // Sample input
    // ========================================================================

    function void push_word(bit [31:0] word, int symbol0, int symbol1);
      sample_t sample;
      sample.i      = $signed(word[7:0]);
      sample.q      = $signed(word[15:8]);
      sample.symbol = symbol0;
      held.push_back(sample);
      sample.i      = $signed(word[23:16]);
      sample.q      = $signed(word[31:24]);
      sample.symbol = symbol1;
      held.push_back(sample);
      build_pairs();
    endfunction

    // ========================================================================
    // Sample aligner
    // ========================================================================

    function void build_pairs();
      int    needed;
      int    move;
      bit    starts_block;
      pair_t pair;
      forever begin
        move         = 0;
        starts_block = entry_armed && (pair_count == entry_pair);
        if (starts_block && entry_drop)
          move = 1;
        else if (!starts_block && aligner_tracking && next_position == MOVE_PAIR && pending_moves != 0)
          move = (pending_moves > 0) ? 1 : -1;
        needed = (move > 0) ? 3 : ((move < 0) ? 1 : 2);
        if (held.size() < needed)
          break;

        if (move > 0)
          void'(held.pop_front());
        if (move < 0) begin
          pair.s0 = last_sample1;
          pair.s1 = held.pop_front();
        end
        else begin
          pair.s0 = held.pop_front();
          pair.s1 = held.pop_front();
        end
        last_sample1 = pair.s1;

        if (starts_block) begin
          aligner_tracking = 1;
          next_position    = 0;
          if (entry_drop)
            entry_drops = entry_drops + 1;
        end
        else if (move != 0) begin
          pending_moves = pending_moves - move;
          if (move > 0)
            drops = drops + 1;
          else
            repeats = repeats + 1;
          move_pairs.push_back(pair_count);
        end
        pair.tracked  = aligner_tracking;
        pair.position = aligner_tracking ? next_position : 0;
        pair.number   = pair_count;
        if (aligner_tracking)
          next_position = (next_position + 1) % BLOCK_PAIRS;
        pair_count = pair_count + 1;

        advance(pair);
      end
    endfunction

    // ========================================================================
    // Golay correlator
    // ========================================================================

    function void correlate(int in_i, int in_q, output int ca_i, output int ca_q,
                            output int cb_i, output int cb_q);
      int a_i;
      int a_q;
      int b_i;
      int b_q;
      int delayed_i;
      int delayed_q;
      int slot;
      int delayed_slot;
      // -128 enters as -127
      if (in_i == -128) in_i = -127;
      if (in_q == -128) in_q = -127;
      a_i  = in_i;
      a_q  = in_q;
      b_i  = in_i;
      b_q  = in_q;
      slot = int'(sample_count % 128);
      for (int k = 0; k < 7; k++) begin
        history_i[k][slot] = a_i;
        history_q[k][slot] = a_q;
        delayed_slot = int'((sample_count + 128 - GOLAY_DELAY[k]) % 128);
        delayed_i    = GOLAY_WEIGHT[k] * history_i[k][delayed_slot];
        delayed_q    = GOLAY_WEIGHT[k] * history_q[k][delayed_slot];
        // each stage is one bit wider than its input and wraps there
        a_i = int'(wrap_signed(delayed_i + b_i, 9 + k));
        a_q = int'(wrap_signed(delayed_q + b_q, 9 + k));
        b_i = int'(wrap_signed(delayed_i - b_i, 9 + k));
        b_q = int'(wrap_signed(delayed_q - b_q, 9 + k));
      end
      ca_i = a_i;
      ca_q = a_q;
      cb_i = b_i;
      cb_q = b_q;
      sample_count = sample_count + 1;
    endfunction

    // ========================================================================
    // Acquisition
    // ========================================================================

    function void acquire_sample(longint n, int ca_i, int ca_q, int cb_i, int cb_q);
      int     ca_magnitude;
      int     cb_magnitude;
      int     angle;
      longint sum;
      longint boundary;
      ca_magnitude = magnitude(ca_i, ca_q);
      cb_magnitude = magnitude(cb_i, cb_q);

      case (state)
        STATE_SEARCH: begin
          if (n < blank_until)
            return;
          if (!window_open && ca_magnitude >= settings.peak_threshold) begin
            window_open           = 1;
            window_start          = n;
            window_best           = n;
            window_best_magnitude = ca_magnitude;
            window_best_angle     = vector_angle(ca_i, ca_q);
          end
          else if (window_open && ca_magnitude > window_best_magnitude) begin
            window_best           = n;
            window_best_magnitude = ca_magnitude;
            window_best_angle     = vector_angle(ca_i, ca_q);
          end
          if (window_open && n == window_start + 7) begin
            window_open = 0;
            state       = STATE_ACQUIRE;
            peak_count  = 1;
            last_angle  = window_best_angle;
            next_peak   = window_best + 128;
            differences.delete();
          end
        end

        STATE_ACQUIRE: begin
          if (entry_armed || n != next_peak)
            return;
          if (cb_magnitude >= settings.peak_threshold && cb_magnitude > ca_magnitude) begin
            if (peak_count < 5) begin
              enter_search();
              return;
            end
            sum = 0;
            foreach (differences[k])
              sum = sum + differences[k];
            pending_fw    = wrap_signed(sum >>> 1, 24);
            angle         = vector_angle(cb_i, cb_q);
            pending_acc   = wrap_unsigned((longint'(angle) << 8) + (pending_fw << 9)
                                          + (pending_fw << 6) + (pending_fw >>> 1), 24);
            marker_sample = n;
            boundary      = n + 513;
            entry_pair    = boundary / 2;
            entry_drop    = boundary % 2;
            entry_armed   = 1;
          end
          else if (ca_magnitude >= settings.peak_threshold) begin
            angle = vector_angle(ca_i, ca_q);
            differences.push_back(int'(wrap_signed(angle - last_angle, 16)));
            if (differences.size() > 4)
              void'(differences.pop_front());
            last_angle = angle;
            peak_count = peak_count + 1;
            next_peak  = n + 128;
          end
          else
            enter_search();
        end

        default: ;
      endcase
    endfunction

    // ========================================================================
    // GI detector
    // ========================================================================

    function void gi_collect(rotated_t value);
      if (value.position == 255) begin
        gi_i[0] = value.i1;
        gi_q[0] = value.q1;
      end
      else if (value.position < GI_PAIRS) begin
        gi_i[2 * value.position + 1] = value.i0;
        gi_q[2 * value.position + 1] = value.q0;
        gi_i[2 * value.position + 2] = value.i1;
        gi_q[2 * value.position + 2] = value.q1;
      end
      else if (value.position == GI_PAIRS) begin
        gi_i[65] = value.i0;
        gi_q[65] = value.q0;
      end
      else if (value.position == DECISION_PAIR)
        gi_decide();
    endfunction

    function void gi_decide();
      longint sum_i [3];
      longint sum_q [3];
      int     measure [3];
      int     derotated_i;
      int     derotated_q;
      int     strongest;
      bit     is_weak;
      int     winner;
      int     move;
      longint absolute_i;
      longint absolute_q;
      int     quadrant;
      for (int o = 0; o < 3; o++) begin
        sum_i[o] = 0;
        sum_q[o] = 0;
        for (int k = 0; k < 64; k++) begin
          derotate_symbol(gi_i[k + o], gi_q[k + o], k, derotated_i, derotated_q);
          sum_i[o] = sum_i[o] + ga64(k) * derotated_i;
          sum_q[o] = sum_q[o] + ga64(k) * derotated_q;
        end
        sum_i[o]   = wrap_signed(sum_i[o], 17);
        sum_q[o]   = wrap_signed(sum_q[o], 17);
        measure[o] = magnitude(sum_i[o], sum_q[o]);
      end

      // measure[0] is offset -1, [1] on time, [2] offset +1
      winner = 1;
      move   = 0;
      if (measure[2] > measure[1] && measure[2] >= measure[0]) begin
        decisions_late = decisions_late + 1;
        if (pending_moves < 7)
          pending_moves = pending_moves + 1;
        winner = 2;
        move   = 1;
      end
      else if (measure[0] > measure[1]) begin
        decisions_early = decisions_early + 1;
        if (pending_moves > -8)
          pending_moves = pending_moves - 1;
        winner = 0;
        move   = -1;
      end

      strongest = measure[0];
      if (measure[1] > strongest)
        strongest = measure[1];
      if (measure[2] > strongest)
        strongest = measure[2];
      is_weak = strongest < settings.gi_threshold;

      // quarter turn of the phase, from the winning offset's quadrant
      absolute_i = (sum_i[winner] < 0) ? -sum_i[winner] : sum_i[winner];
      absolute_q = (sum_q[winner] < 0) ? -sum_q[winner] : sum_q[winner];
      if (absolute_q > absolute_i)
        quadrant = (sum_q[winner] < 0) ? 3 : 1;
      else
        quadrant = (sum_i[winner] < 0) ? 2 : 0;
      if (is_weak)
        quadrant = 0;
      next_quarter_turn = (quadrant - move) & 3;
      if (is_weak) begin
        weak_blocks = weak_blocks + 1;
        if (weak_count < 15)
          weak_count = weak_count + 1;
      end
      else
        weak_count = 0;
      if (is_weak && weak_count >= settings.weak_limit && settings.weak_limit != 0) begin
        weak_losses = weak_losses + 1;
        leave_track();
        enter_search();
      end
    endfunction

    // ========================================================================
    // Phase error
    // ========================================================================

    function int sample_error(int in_i, int in_q, int k, bit guard);
      int derotated_i;
      int derotated_q;
      derotate_symbol(in_i, in_q, k, derotated_i, derotated_q);
      if (guard)
        return ga64(k) * derotated_q;
      if (settings.qpsk)
        return sign_of(derotated_i) * derotated_q - sign_of(derotated_q) * derotated_i;
      return sign_of(derotated_i) * derotated_q;
    endfunction

    // ========================================================================
    // Pipeline advance
    // ========================================================================

    function void advance(pair_t pair);
      rotated_t  output_pair;
      rotated_t  input_pair;
      bit        have_output;
      bit        phase_load;
      int        ca_i;
      int        ca_q;
      int        cb_i;
      int        cb_q;
      longint    next_acc;
      longint    next_step;
      longint    next_fw;
      longint    next_correction;
      longint    next_proportional;
      longint    next_integrator;
      int        next_sum;
      int        next_error0;
      int        next_error1;
      bit        next_error_tracked;
      int        k;
      bit        guard;

      if (next_settings != null && pair.number >= next_settings_pair) begin
        load_settings(next_settings);
        next_settings = null;
      end

      phase_load = entry_armed && (pair.number == entry_pair - 1) && state == STATE_ACQUIRE;

      // rotator output of the pair S advances older
      have_output = 0;
      output_pair = '{0, 0, 0, 0, 0, 0, 0, 0, 0};
      if (rotator_pipe.size() >= CORDIC_STAGES) begin
        output_pair = rotator_pipe.pop_front();
        have_output = 1;
      end

      // accumulator, step and loop filter
      next_acc          = phase_load ? pending_acc : wrap_unsigned(acc + step, 24);
      next_fw           = phase_load ? pending_fw : fw;
      if (phase_load)
        next_step = wrap_unsigned(2 * pending_fw, 24);
      else if (state == STATE_TRACK)
        next_step = wrap_unsigned(2 * fw + correction + (longint'(quarter_turn) << 22), 24);
      else
        next_step = wrap_unsigned(2 * fw + (longint'(quarter_turn) << 22), 24);
      // The correction loaded with the TRACK entry sees the integrator already
      // cleared, so no step of a new lock carries the last lock's integrator.
      if (phase_load)
        next_correction = proportional;
      else
        next_correction = wrap_signed(proportional + (integrator >>> 8), 24);
      next_proportional = wrap_signed(longint'(pair_sum) << settings.kp, 24);
      next_integrator   = phase_load ? 0 : wrap_signed(integrator + (longint'(pair_sum) << settings.ki), 32);
      next_sum          = int'(wrap_signed(error0 + error1, 12));

      // quarter turn back for a GI move, three pairs ahead of its pair
      next_quarter_turn = 0;
      if (pair.tracked && pair.position == MOVE_PAIR - 3 && pending_moves != 0)
        next_quarter_turn = (pending_moves > 0) ? 1 : 3;

      // phase error of the rotated pair
      next_error0        = 0;
      next_error1        = 0;
      next_error_tracked = 0;
      if (have_output && output_pair.tracked) begin
        next_error_tracked = 1;
        k                  = 2 * output_pair.position;
        guard              = output_pair.position < GI_PAIRS;
        next_error0        = sample_error(output_pair.i0, output_pair.q0, k, guard);
        next_error1        = sample_error(output_pair.i1, output_pair.q1, k + 1, guard);
      end

      // rx word and GI detector
      if (have_output && output_pair.tracked && state == STATE_TRACK) begin
        deliver(output_pair);
        gi_collect(output_pair);
      end

      // rotator input
      rotate_sample(pair.s0.i, pair.s0.q, acc, input_pair.i0, input_pair.q0);
      rotate_sample(pair.s1.i, pair.s1.q, wrap_unsigned(acc + fw, 24), input_pair.i1, input_pair.q1);
      input_pair.position = pair.position;
      input_pair.tracked  = pair.tracked;
      input_pair.symbol   = pair.s0.symbol;
      input_pair.symbol1  = pair.s1.symbol;
      input_pair.number   = pair.number;
      rotator_pipe.push_back(input_pair);

      // commit
      acc           = next_acc;
      fw            = next_fw;
      step          = next_step;
      quarter_turn  = next_quarter_turn;
      correction    = next_correction;
      proportional  = next_proportional;
      integrator    = next_integrator;
      pair_sum      = next_sum;
      error0        = next_error0;
      error1        = next_error1;
      error_tracked = next_error_tracked;

      if (phase_load) begin
        state            = STATE_TRACK;
        entry_armed      = 1;
        weak_count       = 0;
        track_entries    = track_entries + 1;
        session          = session + 1;
        block_index      = 0;
        entry_pairs.push_back(pair.number + 1);
      end
      else if (state == STATE_TRACK && entry_armed && pair.number >= entry_pair)
        entry_armed = 0;

      // correlator on the raw samples
      correlate(pair.s0.i, pair.s0.q, ca_i, ca_q, cb_i, cb_q);
      if (state != STATE_TRACK && state != STATE_IDLE)
        acquire_sample(2 * pair.number, ca_i, ca_q, cb_i, cb_q);
      correlate(pair.s1.i, pair.s1.q, ca_i, ca_q, cb_i, cb_q);
      if (state != STATE_TRACK && state != STATE_IDLE)
        acquire_sample(2 * pair.number + 1, ca_i, ca_q, cb_i, cb_q);
    endfunction

    // ========================================================================
    // Delivered words
    // ========================================================================

    function void deliver(rotated_t value);
      bit [39:0] word;
      word = {10'(value.q1), 10'(value.i1), 10'(value.q0), 10'(value.i0)};
      if (value.position == 0) begin
        block_index = block_index + 1;
        current     = new(channel, session, block_index, value.symbol);
        blocks.push_back(current);
      end
      if (current == null)
        return;
      if (current.count < BLOCK_PAIRS) begin
        current.words[current.count]    = word;
        current.symbols0[current.count] = value.symbol;
        current.symbols1[current.count] = value.symbol1;
        current.count                = current.count + 1;
      end
    endfunction

    // ========================================================================
    // Copy, for commits whose edge is free
    // ========================================================================

    function channel_model copy();
      channel_model other;
      other = new(channel);
      other.settings           = settings.copy();
      other.held               = held;
      other.last_sample1       = last_sample1;
      other.pair_count         = pair_count;
      other.aligner_tracking   = aligner_tracking;
      other.next_position      = next_position;
      other.pending_moves      = pending_moves;
      other.entry_armed        = entry_armed;
      other.entry_pair         = entry_pair;
      other.entry_drop         = entry_drop;
      other.history_i          = history_i;
      other.history_q          = history_q;
      other.sample_count       = sample_count;
      other.state              = state;
      other.blank_until        = blank_until;
      other.window_open        = window_open;
      other.window_start       = window_start;
      other.window_best        = window_best;
      other.window_best_magnitude = window_best_magnitude;
      other.window_best_angle  = window_best_angle;
      other.peak_count         = peak_count;
      other.next_peak          = next_peak;
      other.last_angle         = last_angle;
      other.differences        = differences;
      other.marker_sample      = marker_sample;
      other.acc                = acc;
      other.step               = step;
      other.quarter_turn       = quarter_turn;
      other.fw                 = fw;
      other.pending_acc        = pending_acc;
      other.pending_fw         = pending_fw;
      other.rotator_pipe       = rotator_pipe;
      other.error_tracked      = error_tracked;
      other.error0             = error0;
      other.error1             = error1;
      other.pair_sum           = pair_sum;
      other.proportional       = proportional;
      other.integrator         = integrator;
      other.correction         = correction;
      other.gi_i               = gi_i;
      other.gi_q               = gi_q;
      other.weak_count         = weak_count;
      other.session            = session;
      other.block_index        = block_index;
      other.drops              = drops;
      other.repeats            = repeats;
      other.entry_drops        = entry_drops;
      other.track_entries      = track_entries;
      other.lane_events        = lane_events;
      other.weak_losses        = weak_losses;
      other.decisions_late     = decisions_late;
      other.decisions_early    = decisions_early;
      other.weak_blocks        = weak_blocks;
      foreach (blocks[k]) begin
        rx_block duplicate;
        duplicate       = new(channel, blocks[k].session, blocks[k].index, blocks[k].first_symbol);
        duplicate.count = blocks[k].count;
        duplicate.words = blocks[k].words;
        duplicate.symbols0 = blocks[k].symbols0;
        duplicate.symbols1 = blocks[k].symbols1;
        other.blocks.push_back(duplicate);
        if (blocks[k] == current)
          other.current = duplicate;
      end
      if (next_settings != null) begin
        other.next_settings      = next_settings.copy();
        other.next_settings_pair = next_settings_pair;
      end
      return other;
    endfunction
  endclass

endpackage
