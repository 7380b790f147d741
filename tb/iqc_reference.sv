// Block-level reference of neston_iqc for the testbench
package iqc_reference;

  // Loops carry unroll_disable: unrolled and inlined at every call, they
  // make the simulator's C++ too large to compile in reasonable time.

  typedef struct packed {
    bit       enable;
    bit       freeze;
    bit [3:0] window;
    bit [3:0] step;
  } config_t;

  localparam config_t CONFIG_DEFAULT = '{enable: 1'b0, freeze: 1'b0, window: 4'd4, step: 4'd4};
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int LATENCY = 48;

  // Shortest window that measures every unit with the given lane count. At
  // that window the step is at least 1, and a write of 0 stores 1.
  function automatic int min_window(input int lanes);
    return (lanes == 1) ? 3 : (lanes == 2) ? 2 : (lanes == 4) ? 1 : 0;
  endfunction

  // Cycles around a core reset: the reset passes two registers before it
  // acts, so outputs may run on for the first three cycles of the reset.
  // The fill takes 64 cycles after the release, so no block is taken before
  // READY_MIN, and READY_MAX bounds the distribution and the fill together.
  localparam int RESET_SLIP = 2;
  localparam int READY_MIN = 64;
  localparam int READY_MAX = 80;

  // A configuration write must be in the core this many cycles after its
  // acknowledge, or after the core is ready.
  localparam int CONFIG_SETTLE = 150;

  // Readback windows: how long an old word can still be returned after the
  // data path has moved on.
  localparam int COEF_OVERLAP = 8;
  localparam int ACC_OVERLAP = 64;

  // The lanes read slot s of a block in cycle ACC_LANE_READ + s from its beat
  // 0, and a readback that shares that read gets the word before the add.
  localparam int ACC_LANE_READ = 23;

  // The banks swap at the end of cycle 49 of block n + 1, after its last
  // coefficient read, and STATUS[31:16] counts the swap at that same edge.
  localparam int SWAP_CYCLE = 49;
  localparam int COUNT_LOG = 16;

  // A block becomes bad in the cycle after its breaking beat is on bin_in,
  // and STATUS[15:8] counts it at the end of that cycle. The log keeps more
  // entries than the update count's because bad blocks can come every cycle.
  localparam int BAD_DELAY = 1;
  localparam int BAD_LIMIT = 255;
  localparam int BAD_LOG = 64;

  // arithmetic

  function automatic int saturate(input longint value, input int bits);
    longint top = (64'sd1 <<< (bits - 1)) - 1;
    longint bottom = -(64'sd1 <<< (bits - 1));
    if (value > top) return int'(top);
    if (value < bottom) return int'(bottom);
    return int'(value);
  endfunction

  function automatic int slot_beat(input int slot);
    int pair = slot / 2;
    return (pair < 8) ? 15 - 2 * pair : 2 * (pair - 8);
  endfunction

  function automatic int in_i(input logic [319:0] beat, input int lane);
    return int'($signed(beat[20 * lane +: 10]));
  endfunction

  function automatic int in_q(input logic [319:0] beat, input int lane);
    return int'($signed(beat[20 * lane + 10 +: 10]));
  endfunction

  function automatic int out_i(input logic [351:0] beat, input int lane);
    return int'($signed(beat[22 * lane +: 11]));
  endfunction

  function automatic int out_q(input logic [351:0] beat, input int lane);
    return int'($signed(beat[22 * lane + 11 +: 11]));
  endfunction

  function automatic logic [351:0] extend_beat(input logic [319:0] beat);
    logic [351:0] result;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 16; lane++) begin
      result[22 * lane +: 11] = 11'(in_i(beat, lane));
      result[22 * lane + 11 +: 11] = 11'(in_q(beat, lane));
    end
    return result;
  endfunction

  // y = x + w conj(m), rounded once and saturated to 11 bits
  function automatic void correct(input int xi, input int xq, input int mi, input int mq,
                                  input logic [15:0] w, output int yi, output int yq);
    longint c = longint'($signed(w[7:0]));
    longint d = longint'($signed(w[15:8]));
    longint ti = 128 * longint'(xi) + (c * mi + d * mq) + 64;
    longint tq = 128 * longint'(xq) + (d * mi - c * mq) + 64;
    yi = saturate(ti >>> 7, 11);
    yq = saturate(tq >>> 7, 11);
  endfunction

  function automatic bit [15:0] lfsr_next(input bit [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  function automatic bit [15:0] rotate_left(input bit [15:0] value, input int amount);
    if (amount == 0) return value;
    return (value << amount) | (value >> (16 - amount));
  endfunction

  function automatic longint scale(input longint value, input int n);
    if (n == 0) return value;
    return (value + (64'sd1 <<< (n - 1))) >>> n;
  endfunction

  function automatic longint mix(input longint hash, input longint value);
    longint result = hash ^ value;
    result = result * 64'h100000001b3;
    result = result ^ (result >>> 29);
    return result;
  endfunction

  function automatic string describe_beat(logic [351:0] expect_data, bit expect_start, bit expect_valid,
                                logic [351:0] got_data, bit got_start, bit got_valid);
    string text = "";
    int shown = 0;
    if (expect_valid != got_valid || expect_start != got_start)
      text = $sformatf(" valid/start expected %0d/%0d, got %0d/%0d;", expect_valid, expect_start, got_valid, got_start);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 16; lane++) begin
      if (expect_data[22 * lane +: 22] !== got_data[22 * lane +: 22] && shown < 4) begin
        text = {text, $sformatf(" lane %0d expected (%0d, %0d), got (%0d, %0d);", lane,
                                out_i(expect_data, lane), out_q(expect_data, lane),
                                out_i(got_data, lane), out_q(got_data, lane))};
        shown++;
      end
    end
    return text;
  endfunction

  // Random bins s with a flat image b added: x = s + b conj(s_m), where b
  // is in units of 1/1024 and the mirror of (beat, lane) is (31 - beat,
  // 15 - lane). The mirror beats 16 to 31 can take their own amplitude.
  class block_source;
    int           clean [32][16][2];
    logic [319:0] beats [32];

    function void make(int image_i, int image_q, int amplitude, int mirror_amplitude = -1);
      /*verilator unroll_disable*/
      for (int beat = 0; beat < 32; beat++) begin
        int range = (beat >= 16 && mirror_amplitude >= 0) ? mirror_amplitude : amplitude;
        /*verilator unroll_disable*/
        for (int lane = 0; lane < 16; lane++) begin
          clean[beat][lane][0] = int'($urandom_range(2 * range)) - range;
          clean[beat][lane][1] = int'($urandom_range(2 * range)) - range;
        end
      end
      /*verilator unroll_disable*/
      for (int beat = 0; beat < 32; beat++) begin
        /*verilator unroll_disable*/
        for (int lane = 0; lane < 16; lane++) begin
          int mi = clean[31 - beat][15 - lane][0];
          int mq = clean[31 - beat][15 - lane][1];
          longint ii = longint'(image_i) * mi + longint'(image_q) * mq;
          longint qq = longint'(image_q) * mi - longint'(image_i) * mq;
          beats[beat][20 * lane +: 10] = 10'(saturate(longint'(clean[beat][lane][0]) + ((ii + 512) >>> 10), 10));
          beats[beat][20 * lane + 10 +: 10] = 10'(saturate(longint'(clean[beat][lane][1]) + ((qq + 512) >>> 10), 10));
        end
      end
    endfunction
  endclass

  // Sums of the residual image y - s and of the signal s over output beats
  class residual_meter;
    real residual;
    real signal;

    function new();
      residual = 0.0;
      signal = 0.0;
    endfunction

    function void add(logic [351:0] beat, const ref int clean [32][16][2], int index);
      /*verilator unroll_disable*/
      for (int lane = 0; lane < 16; lane++) begin
        real di = real'(out_i(beat, lane) - clean[index][lane][0]);
        real dq = real'(out_q(beat, lane) - clean[index][lane][1]);
        residual += di * di + dq * dq;
        signal += real'(clean[index][lane][0]) ** 2 + real'(clean[index][lane][1]) ** 2;
      end
    endfunction

    function real decibels();
      return 10.0 * $log10(residual / signal);
    endfunction
  endclass

  // Active coefficients in the COEF layout: [7:0] w_p I, [15:8] w_p Q,
  // [23:16] w_m I, [31:24] w_m Q. A set is never changed once made, so
  // hypotheses share them.
  class coef_set;
    logic [31:0] word [32][8];
    longint      from_cycle;
    int          overlap;
    longint      hash;

    function new(longint at, int slack);
      from_cycle = at;
      overlap = slack;
      /*verilator unroll_disable*/
      for (int s = 0; s < 32; s++) begin
        /*verilator unroll_disable*/
        for (int u = 0; u < 8; u++) begin
          word[s][u] = '0;
        end
      end
      hash = 0;
    endfunction

    function void seal();
      hash = 17;
      /*verilator unroll_disable*/
      for (int s = 0; s < 32; s++) begin
        /*verilator unroll_disable*/
        for (int u = 0; u < 8; u++) begin
          hash = mix(hash, longint'(word[s][u]));
        end
      end
    endfunction
  endclass

  // Accumulator words: correlation real and imaginary, P_p, P_m. The words of
  // a unit that a bad block may have touched are not known until the unit's
  // next measurement writes them.
  class acc_set;
    int     word [32][8][4];
    bit     known [8];
    longint from_cycle;
    int     overlap;
    longint lane_read;
    longint hash;

    function new(longint at, int slack);
      from_cycle = at;
      overlap = slack;
      lane_read = -1;
      /*verilator unroll_disable*/
      for (int s = 0; s < 32; s++) begin
        /*verilator unroll_disable*/
        for (int u = 0; u < 8; u++) begin
          /*verilator unroll_disable*/
          for (int f = 0; f < 4; f++) begin
            word[s][u][f] = 0;
          end
        end
      end
      /*verilator unroll_disable*/
      for (int u = 0; u < 8; u++) known[u] = 1'b1;
      hash = 0;
    endfunction

    function void seal();
      hash = 23;
      /*verilator unroll_disable*/
      for (int u = 0; u < 8; u++) hash = mix(hash, longint'(known[u]));
      /*verilator unroll_disable*/
      for (int s = 0; s < 32; s++) begin
        /*verilator unroll_disable*/
        for (int u = 0; u < 8; u++) begin
          /*verilator unroll_disable*/
          for (int f = 0; f < 4; f++) begin
            hash = mix(hash, longint'(word[s][u][f]));
          end
        end
      end
    endfunction
  endclass

  // steps of one update, I and Q for each slot and unit
  class step_set;
    int     step_i [32][8];
    int     step_q [32][8];
    longint hash;

    function void seal();
      hash = 31;
      /*verilator unroll_disable*/
      for (int s = 0; s < 32; s++) begin
        /*verilator unroll_disable*/
        for (int u = 0; u < 8; u++) begin
          hash = mix(mix(hash, longint'(step_i[s][u])), longint'(step_q[s][u]));
        end
      end
    endfunction
  endclass

  typedef struct packed {
    longint       cycle;
    bit           optional;
    bit           start;
    logic [351:0] data;
  } beat_t;

  // Update count from from_cycle on. The entry before it can still be read
  // for overlap cycles more.
  typedef struct packed {
    int     value;
    longint from_cycle;
    int     overlap;
  } count_t;

  // One hypothesis of the core's state, advanced a block at a time. With
  // fewer than 8 lanes, block j of a window measures the units l + lanes *
  // (j mod (8 / lanes)), and the others keep their words.
  class block_model;
    int       lanes;
    int       version;
    bit       accepting;
    coef_set  coef_log [$];
    acc_set   acc_log [$];
    int       window_count;
    int       window_n;
    bit [3:0] step_latched;
    bit       freeze_latched;
    step_set  pending;
    bit [15:0] seed;
    longint   error_log [$];
    count_t   count_log [$];
    count_t   bad_log [$];
    beat_t    expected [$];
    string    note;

    function new(int lane_count = 8);
      coef_set zero_coef = new(0, 0);
      acc_set zero_acc = new(0, 0);
      count_t zero_count = '{value: 0, from_cycle: 0, overlap: 0};
      zero_coef.seal();
      zero_acc.seal();
      lanes = lane_count;
      version = 0;
      accepting = 1'b0;
      coef_log.push_back(zero_coef);
      acc_log.push_back(zero_acc);
      window_count = 0;
      window_n = 0;
      step_latched = 0;
      freeze_latched = 0;
      pending = null;
      seed = 16'hACE1;
      count_log.push_back(zero_count);
      bad_log.push_back(zero_count);
      note = "";
    endfunction

    function block_model copy();
      block_model twin = new(lanes);
      twin.version = version;
      twin.accepting = accepting;
      twin.coef_log = coef_log;
      twin.acc_log = acc_log;
      twin.window_count = window_count;
      twin.window_n = window_n;
      twin.step_latched = step_latched;
      twin.freeze_latched = freeze_latched;
      twin.pending = pending;
      twin.seed = seed;
      twin.error_log = error_log;
      twin.count_log = count_log;
      twin.bad_log = bad_log;
      twin.expected = expected;
      twin.note = note;
      return twin;
    endfunction

    function coef_set coef();
      return coef_log[coef_log.size() - 1];
    endfunction

    function acc_set acc();
      return acc_log[acc_log.size() - 1];
    endfunction

    function void log_coef(coef_set next);
      coef_log.push_back(next);
      while (coef_log.size() > 12) void'(coef_log.pop_front());
    endfunction

    function void log_acc(acc_set next);
      acc_log.push_back(next);
      while (acc_log.size() > 12) void'(acc_log.pop_front());
    endfunction

    function void log_count(int value, longint from_cycle, int overlap);
      count_t entry = '{value: value % 65536, from_cycle: from_cycle, overlap: overlap};
      count_log.push_back(entry);
      while (count_log.size() > COUNT_LOG) void'(count_log.pop_front());
    endfunction

    function void log_bad(int value, longint from_cycle, int overlap);
      count_t entry = '{value: value, from_cycle: from_cycle, overlap: overlap};
      bad_log.push_back(entry);
      while (bad_log.size() > BAD_LOG) void'(bad_log.pop_front());
    endfunction

    function longint signature();
      longint hash = 7;
      hash = mix(hash, longint'(version));
      hash = mix(hash, longint'(accepting));
      hash = mix(hash, longint'(window_count));
      hash = mix(hash, longint'(window_n));
      hash = mix(hash, longint'(step_latched));
      hash = mix(hash, longint'(freeze_latched));
      hash = mix(hash, (pending == null) ? 64'd1 : pending.hash);
      hash = mix(hash, longint'(seed));
      /*verilator unroll_disable*/
      foreach (coef_log[i]) hash = mix(mix(hash, coef_log[i].hash), coef_log[i].from_cycle);
      /*verilator unroll_disable*/
      foreach (acc_log[i]) hash = mix(mix(hash, acc_log[i].hash), acc_log[i].from_cycle);
      /*verilator unroll_disable*/
      foreach (error_log[i]) hash = mix(hash, error_log[i]);
      /*verilator unroll_disable*/
      foreach (count_log[i]) hash = mix(mix(hash, longint'(count_log[i].value)), count_log[i].from_cycle);
      /*verilator unroll_disable*/
      foreach (bad_log[i]) hash = mix(mix(hash, longint'(bad_log[i].value)), bad_log[i].from_cycle);
      /*verilator unroll_disable*/
      foreach (expected[i]) begin
        hash = mix(hash, expected[i].cycle);
        hash = mix(hash, longint'({expected[i].optional, expected[i].start}));
        /*verilator unroll_disable*/
        for (int part = 0; part < 6; part++) hash = mix(hash, longint'(expected[i].data[64 * part +: 64]));
      end
      return hash;
    endfunction

    // Core reset acting from cycle t: outputs stop after the reset slip,
    // coefficients, accumulators and the window start again.
    function void core_reset(longint t, int defaults_version);
      coef_set zero_coef = new(t, RESET_SLIP);
      acc_set zero_acc = new(t, RESET_SLIP);
      beat_t kept [$];
      count_t counts [$];
      count_t bads [$];
      zero_coef.seal();
      zero_acc.seal();
      /*verilator unroll_disable*/
      foreach (expected[i]) begin
        if (expected[i].cycle <= t + RESET_SLIP) begin
          beat_t entry = expected[i];
          if (entry.cycle >= t) entry.optional = 1'b1;
          kept.push_back(entry);
        end
      end
      expected = kept;
      log_coef(zero_coef);
      log_acc(zero_acc);

      // A swap due after the reset has acted is dropped with its update
      /*verilator unroll_disable*/
      foreach (count_log[i]) if (count_log[i].from_cycle <= t + RESET_SLIP) counts.push_back(count_log[i]);
      count_log = counts;
      log_count(0, t, RESET_SLIP + 1);
      /*verilator unroll_disable*/
      foreach (bad_log[i]) if (bad_log[i].from_cycle <= t + RESET_SLIP) bads.push_back(bad_log[i]);
      bad_log = bads;
      log_bad(0, t, RESET_SLIP + 1);
      version = defaults_version;
      accepting = 1'b0;
      window_count = 0;
      window_n = 0;
      pending = null;
      seed = 16'hACE1;
    endfunction

    // A block that the core takes. t is the cycle of beat 0, data holds the
    // 32 beats (only for a good block).
    function void take_block(longint t, bit good, longint t_error, config_t cfg,
                             const ref logic [319:0] data [32]);
      bit last_block = 1'b0;
      int turns = 8 / lanes;
      int group = window_count % turns;

      if (cfg.enable) begin
        if (window_count == 0) window_n = int'(cfg.window);
        if (window_count == (1 << window_n) - 1) begin
          last_block = 1'b1;
          seed = lfsr_next(seed);
          step_latched = cfg.step;
          freeze_latched = cfg.freeze;
        end
      end

      // bad block: no output, window and pending update dropped
      if (!good) begin
        int bad = bad_log[bad_log.size() - 1].value;
        error_log.push_back(t_error);
        while (error_log.size() > 8) void'(error_log.pop_front());
        if (bad < BAD_LIMIT) log_bad(bad + 1, t_error + BAD_DELAY, 0);
        window_count = 0;
        pending = null;
        if (cfg.enable) begin
          acc_set unknown = new(t + 18, ACC_OVERLAP);
          unknown.word = acc().word;
          unknown.known = acc().known;
          /*verilator unroll_disable*/
          for (int unit = group * lanes; unit < (group + 1) * lanes; unit++) unknown.known[unit] = 1'b0;
          unknown.seal();
          log_acc(unknown);
        end
        return;
      end

      if (!cfg.enable) begin
        /*verilator unroll_disable*/
        for (int beat = 0; beat < 32; beat++) begin
          beat_t entry;
          entry.cycle = t + LATENCY + beat;
          entry.optional = 1'b0;
          entry.start = (beat == 0);
          entry.data = extend_beat(data[beat]);
          expected.push_back(entry);
        end
        window_count = 0;
        pending = null;
        return;
      end

      begin
        logic [351:0] result [32];
        acc_set measured = new(t + 18, ACC_OVERLAP);
        coef_set now = coef();
        bit first = (window_count < turns);

        measured.lane_read = t + ACC_LANE_READ;
        measured.word = acc().word;
        measured.known = acc().known;

        /*verilator unroll_disable*/
        for (int slot = 0; slot < 32; slot++) begin
          int beat = slot_beat(slot);
          /*verilator unroll_disable*/
          for (int unit = 0; unit < 8; unit++) begin
            int lane_p = (slot % 2 == 0) ? unit : 15 - unit;
            int lane_m = 15 - lane_p;
            logic [31:0] w = now.word[slot][unit];
            int xpi = in_i(data[beat], lane_p);
            int xpq = in_q(data[beat], lane_p);
            int xmi = in_i(data[31 - beat], lane_m);
            int xmq = in_q(data[31 - beat], lane_m);
            int ypi, ypq, ymi, ymq;
            longint product [4];
            correct(xpi, xpq, xmi, xmq, w[15:0], ypi, ypq);
            correct(xmi, xmq, xpi, xpq, w[31:16], ymi, ymq);
            result[beat][22 * lane_p +: 11] = 11'(ypi);
            result[beat][22 * lane_p + 11 +: 11] = 11'(ypq);
            result[31 - beat][22 * lane_m +: 11] = 11'(ymi);
            result[31 - beat][22 * lane_m + 11 +: 11] = 11'(ymq);

            product[0] = longint'(ypi) * ymi - longint'(ypq) * ymq;
            product[1] = longint'(ypi) * ymq + longint'(ypq) * ymi;
            product[2] = longint'(ypi) * ypi + longint'(ypq) * ypq;
            product[3] = longint'(ymi) * ymi + longint'(ymq) * ymq;
            if (unit / lanes == group) begin
              /*verilator unroll_disable*/
              for (int field = 0; field < 4; field++) begin
                longint value = scale(product[field], window_n);
                if (!first) value += longint'(acc().word[slot][unit][field]);
                measured.word[slot][unit][field] = int'(value);
              end
              measured.known[unit] = 1'b1;
            end
          end
        end

        /*verilator unroll_disable*/
        for (int beat = 0; beat < 32; beat++) begin
          beat_t entry;
          entry.cycle = t + LATENCY + beat;
          entry.optional = 1'b0;
          entry.start = (beat == 0);
          entry.data = result[beat];
          expected.push_back(entry);
        end
        measured.seal();
        log_acc(measured);
        window_count++;

        // this block is block n + 1 of the pending update
        if (pending != null) begin
          coef_set next = new(t + 49, COEF_OVERLAP);
          /*verilator unroll_disable*/
          for (int slot = 0; slot < 32; slot++) begin
            /*verilator unroll_disable*/
            for (int unit = 0; unit < 8; unit++) begin
              logic [31:0] w = now.word[slot][unit];
              int si = pending.step_i[slot][unit];
              int sq = pending.step_q[slot][unit];
              next.word[slot][unit][7:0] = 8'(saturate(longint'($signed(w[7:0])) - si, 8));
              next.word[slot][unit][15:8] = 8'(saturate(longint'($signed(w[15:8])) - sq, 8));
              next.word[slot][unit][23:16] = 8'(saturate(longint'($signed(w[23:16])) - si, 8));
              next.word[slot][unit][31:24] = 8'(saturate(longint'($signed(w[31:24])) - sq, 8));
            end
          end
          next.seal();
          log_coef(next);
          log_count(count_log[count_log.size() - 1].value + 1, t + SWAP_CYCLE, 0);
          pending = null;
        end

        if (window_count == (1 << window_n)) begin
          window_count = 0;
          if (!freeze_latched) pending = make_steps(measured);
        end
      end
    endfunction

    function step_set make_steps(acc_set sums);
      step_set steps = new();
      /*verilator unroll_disable*/
      for (int slot = 0; slot < 32; slot++) begin
        /*verilator unroll_disable*/
        for (int unit = 0; unit < 8; unit++) begin
          int left_unit = (unit == 0) ? 0 : unit - 1;
          int right_slot = (unit == 7) ? (slot ^ 1) : slot;
          int right_unit = (unit == 7) ? 7 : unit + 1;
          longint smooth [2];
          longint power;
          bit [15:0] dither = rotate_left(seed, 2 * unit);
          /*verilator unroll_disable*/
          for (int shift = 0; shift < slot; shift++) dither = lfsr_next(dither);
          /*verilator unroll_disable*/
          for (int part = 0; part < 2; part++) begin
            smooth[part] = (longint'(sums.word[slot][left_unit][part])
                            + 6 * longint'(sums.word[slot][unit][part])
                            + longint'(sums.word[right_slot][right_unit][part]) + 4) >>> 3;
          end
          power = longint'(sums.word[slot][unit][2]) + longint'(sums.word[slot][unit][3]);
          if (power == 0) begin
            steps.step_i[slot][unit] = 0;
            steps.step_q[slot][unit] = 0;
          end else begin
            int lead = 0;
            longint index;
            longint reciprocal;
            int exponent;
            /*verilator unroll_disable*/
            for (int bit_index = 0; bit_index < 24; bit_index++) if (power[bit_index]) lead = bit_index;
            index = ((power << (23 - lead)) >> 18) & 31;
            reciprocal = (16384 + (32 + index)) / (2 * (32 + index));
            exponent = 7 - lead - int'(step_latched);
            /*verilator unroll_disable*/
            for (int part = 0; part < 2; part++) begin
              longint product = smooth[part] * reciprocal;
              longint delta = (exponent >= 0) ? (product <<< exponent) : (product >>> (-exponent));
              longint noise = (part == 0) ? longint'(dither[7:0]) : longint'(dither[15:8]);
              if (delta > 65280) delta = 65280;
              if (delta < -65280) delta = -65280;
              if (part == 0) steps.step_i[slot][unit] = int'((delta + noise) >>> 8);
              else steps.step_q[slot][unit] = int'((delta + noise) >>> 8);
            end
          end
        end
      end
      steps.seal();
      return steps;
    endfunction

    // Whether the coefficient word could be returned by a read served
    // somewhere in [low, high]
    function bit coef_possible(int slot, int unit, logic [31:0] value, longint low, longint high);
      /*verilator unroll_disable*/
      for (int i = 0; i < coef_log.size(); i++) begin
        longint begins = coef_log[i].from_cycle;
        longint ends = (i + 1 < coef_log.size()) ? coef_log[i + 1].from_cycle + coef_log[i + 1].overlap : NEVER;
        if (begins <= high && ends >= low && coef_log[i].word[slot][unit] === value) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Cycles in which a read of the slot can return set i. exact takes a
    // measured block's word as changing at the lane's read of that slot,
    // with no overlap.
    function longint acc_begins(int i, int slot, bit exact);
      if (exact && acc_log[i].lane_read >= 0) return acc_log[i].lane_read + longint'(slot) + 1;
      return acc_log[i].from_cycle;
    endfunction

    function longint acc_ends(int i, int slot, bit exact);
      if (i + 1 >= acc_log.size()) return NEVER;
      if (exact && acc_log[i + 1].lane_read >= 0) return acc_log[i + 1].lane_read + longint'(slot);
      return acc_log[i + 1].from_cycle + acc_log[i + 1].overlap;
    endfunction

    function bit acc_possible(int slot, int unit, int field, logic [31:0] value, longint low, longint high,
                              bit exact = 1'b0);
      /*verilator unroll_disable*/
      for (int i = 0; i < acc_log.size(); i++) begin
        longint begins = acc_begins(i, slot, exact);
        longint ends = acc_ends(i, slot, exact);
        if (begins <= high && ends >= low) begin
          if (!acc_log[i].known[unit]) return 1'b1;
          if (32'(acc_log[i].word[slot][unit][field]) === value) return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Last cycle in which a STATUS read can still be served with count i
    function longint count_ends(int i);
      if (i + 1 >= count_log.size()) return NEVER;
      return count_log[i + 1].from_cycle + count_log[i + 1].overlap - 1;
    endfunction

    // Whether a STATUS read served somewhere in [low, high] can return the
    // update count
    function bit count_possible(int value, longint low, longint high);
      /*verilator unroll_disable*/
      for (int i = 0; i < count_log.size(); i++)
        if (count_log[i].from_cycle <= high && count_ends(i) >= low && count_log[i].value == value) return 1'b1;
      return 1'b0;
    endfunction

    function string count_candidates(longint low, longint high);
      string text = "";
      /*verilator unroll_disable*/
      for (int i = 0; i < count_log.size(); i++)
        if (count_log[i].from_cycle <= high && count_ends(i) >= low) text = {text, $sformatf(" %0d", count_log[i].value)};
      return text;
    endfunction

    // The same for the bad block count
    function longint bad_ends(int i);
      if (i + 1 >= bad_log.size()) return NEVER;
      return bad_log[i + 1].from_cycle + bad_log[i + 1].overlap - 1;
    endfunction

    function bit bad_possible(int value, longint low, longint high);
      /*verilator unroll_disable*/
      for (int i = 0; i < bad_log.size(); i++)
        if (bad_log[i].from_cycle <= high && bad_ends(i) >= low && bad_log[i].value == value) return 1'b1;
      return 1'b0;
    endfunction

    function string bad_candidates(longint low, longint high);
      string text = "";
      /*verilator unroll_disable*/
      for (int i = 0; i < bad_log.size(); i++)
        if (bad_log[i].from_cycle <= high && bad_ends(i) >= low) text = {text, $sformatf(" %0d", bad_log[i].value)};
      return text;
    endfunction

    function string coef_candidates(int slot, int unit, longint low, longint high);
      string text = "";
      /*verilator unroll_disable*/
      for (int i = 0; i < coef_log.size(); i++) begin
        longint begins = coef_log[i].from_cycle;
        longint ends = (i + 1 < coef_log.size()) ? coef_log[i + 1].from_cycle + coef_log[i + 1].overlap : NEVER;
        if (begins <= high && ends >= low) text = {text, $sformatf(" %08h", coef_log[i].word[slot][unit])};
      end
      return text;
    endfunction

    function string acc_candidates(int slot, int unit, int field, longint low, longint high, bit exact = 1'b0);
      string text = "";
      /*verilator unroll_disable*/
      for (int i = 0; i < acc_log.size(); i++) begin
        longint begins = acc_begins(i, slot, exact);
        longint ends = acc_ends(i, slot, exact);
        if (begins <= high && ends >= low) text = {text, $sformatf(" %08h", 32'(acc_log[i].word[slot][unit][field]))};
      end
      return text;
    endfunction
  endclass

  typedef struct {
    config_t cfg;
    longint  possible_from;
    longint  definite_by;
    bit      waiting_core;
  } version_t;

  typedef struct {
    longint low;
    longint high;
    bit     sets;
  } status_event_t;

  // The set of hypotheses that are still consistent with what the ports
  // have shown. Configuration writes, the core's ready time and resets are
  // only known within a window, so each block may fork the hypotheses, and
  // every observation removes those that disagree.
  class scoreboard;
    block_model    live [$];
    version_t      versions [$];
    config_t       registers;
    longint        release_cycle;
    bit            core_in_reset;
    status_event_t status_events [$];
    int            limit;
    int            peak;
    string         failure;

    function new(int lanes = 8);
      block_model first = new(lanes);
      version_t defaults;
      defaults.cfg = CONFIG_DEFAULT;
      defaults.possible_from = 0;
      defaults.definite_by = 0;
      defaults.waiting_core = 1'b0;
      versions.push_back(defaults);
      live.push_back(first);
      registers = CONFIG_DEFAULT;
      release_cycle = 0;
      core_in_reset = 1'b1;
      limit = 400;
      peak = 1;
      failure = "";
    endfunction

    function longint settle_from(longint t);
      if (core_in_reset) return NEVER;
      if (t < release_cycle + READY_MAX) t = release_cycle + READY_MAX;
      return t + CONFIG_SETTLE;
    endfunction

    // register side

    // A write is possible in the core from its request on, and must be
    // there a settling time after its acknowledge.
    function int config_requested(config_t cfg, longint requested);
      version_t entry;
      registers = cfg;
      entry.cfg = cfg;
      entry.possible_from = requested;
      entry.definite_by = NEVER;
      entry.waiting_core = 1'b0;
      versions.push_back(entry);
      return versions.size() - 1;
    endfunction

    function void config_acknowledged(int index, longint acknowledged);
      if (index < 0 || index >= versions.size()) return;
      versions[index].definite_by = settle_from(acknowledged);
      versions[index].waiting_core = core_in_reset;
    endfunction

    // A register reset abandons transfers in flight, so nothing written
    // before it is certain to arrive.
    function void register_reset_begin(longint t);
      registers = CONFIG_DEFAULT;
      /*verilator unroll_disable*/
      foreach (versions[i]) begin
        if (versions[i].definite_by > t) versions[i].definite_by = NEVER;
        versions[i].waiting_core = 1'b0;
      end
    endfunction

    function void register_reset_end(longint began, longint released);
      version_t entry;
      entry.cfg = CONFIG_DEFAULT;
      entry.possible_from = began;
      entry.definite_by = settle_from(released);
      entry.waiting_core = core_in_reset;
      versions.push_back(entry);
    endfunction

    // core side

    function void core_reset_begin(longint t);
      version_t entry;
      status_event_t clear;
      entry.cfg = CONFIG_DEFAULT;
      entry.possible_from = t;
      entry.definite_by = t;
      entry.waiting_core = 1'b0;
      versions.push_back(entry);
      core_in_reset = 1'b1;
      clear.low = t;
      clear.high = t + RESET_SLIP;
      clear.sets = 1'b0;
      status_events.push_back(clear);
      /*verilator unroll_disable*/
      foreach (live[i]) live[i].core_reset(t, versions.size() - 1);
      merge();
    endfunction

    function void core_reset_end(longint t);
      version_t entry;
      release_cycle = t;
      core_in_reset = 1'b0;
      /*verilator unroll_disable*/
      foreach (versions[i]) begin
        if (versions[i].waiting_core) versions[i].definite_by = settle_from(t);
        versions[i].waiting_core = 1'b0;
      end
      entry.cfg = registers;
      entry.possible_from = t + READY_MIN;
      entry.definite_by = settle_from(t);
      entry.waiting_core = 1'b0;
      versions.push_back(entry);
    endfunction

    function void status_cleared(longint requested, longint acknowledged);
      status_event_t clear;
      clear.low = requested;
      clear.high = acknowledged;
      clear.sets = 1'b0;
      status_events.push_back(clear);
    endfunction

    // A block seen at the ports, good or bad. Starts during a core reset
    // never reach here.
    function void block(longint t, bit good, longint t_error, const ref logic [319:0] data [32]);
      block_model next [$];
      int forced = 0;
      int newest = 0;
      /*verilator unroll_disable*/
      foreach (versions[i]) begin
        if (versions[i].definite_by <= t) forced = i;
        if (versions[i].possible_from <= t) newest = i;
      end
      /*verilator unroll_disable*/
      foreach (live[h]) begin
        block_model model = live[h];
        bit may_skip = !model.accepting && t < release_cycle + READY_MAX;
        bit may_take = model.accepting || t >= release_cycle + READY_MIN;
        if (may_skip) next.push_back(may_take ? model.copy() : model);
        if (may_take) begin
          int low = (model.version > forced) ? model.version : forced;
          config_t seen [$];
          /*verilator unroll_disable*/
          for (int v = low; v <= newest || v == low; v++) begin
            bit repeated = 1'b0;
            /*verilator unroll_disable*/
            foreach (seen[k]) if (seen[k] == versions[v].cfg) repeated = 1'b1;
            if (!repeated) begin
              block_model child = model.copy();
              seen.push_back(versions[v].cfg);
              child.version = v;
              child.accepting = 1'b1;
              child.take_block(t, good, t_error, versions[v].cfg, data);
              next.push_back(child);
            end
          end
        end
      end
      live = next;
      merge();
    endfunction

    function void merge();
      block_model kept [$];
      longint seen [$];
      /*verilator unroll_disable*/
      foreach (live[i]) begin
        longint key = live[i].signature();
        bit twin = 1'b0;
        /*verilator unroll_disable*/
        foreach (seen[k]) if (seen[k] == key) twin = 1'b1;
        if (!twin) begin
          seen.push_back(key);
          kept.push_back(live[i]);
        end
      end
      live = kept;
      if (live.size() > peak) peak = live.size();
      if (live.size() > limit) failure = $sformatf("%0d hypotheses are open at once; the bench cannot follow the configuration", live.size());
    endfunction

    // Output of one cycle. Returns "" or the mismatch against the first
    // hypothesis when none is left.
    function string output_cycle(longint cycle, bit got_valid, bit got_start, logic [351:0] got_data);
      block_model kept [$];
      string first_reason = "";
      /*verilator unroll_disable*/
      foreach (live[h]) begin
        block_model model = live[h];
        bit expect_valid = 1'b0;
        bit expect_start = 1'b0;
        bit optional = 1'b0;
        logic [351:0] expect_data = '0;
        bit agree;
        while (model.expected.size() > 0 && model.expected[0].cycle < cycle) void'(model.expected.pop_front());
        if (model.expected.size() > 0 && model.expected[0].cycle == cycle) begin
          beat_t entry = model.expected.pop_front();
          expect_valid = 1'b1;
          expect_start = entry.start;
          expect_data = entry.data;
          optional = entry.optional;
        end
        agree = (got_valid === expect_valid) && (got_start === expect_start) && (got_data === expect_data);
        if (!agree && optional)
          agree = (got_valid === 1'b0) && (got_start === 1'b0) && (got_data === '0);
        if (agree) kept.push_back(model);
        else if (first_reason == "")
          first_reason = describe_beat(expect_data, expect_start, expect_valid, got_data, got_start, got_valid);
      end
      live = kept;
      if (live.size() == 0) return first_reason;
      return "";
    endfunction

    function string coef_read(int slot, int unit, logic [31:0] value, longint low, longint high);
      block_model kept [$];
      string expected = "";
      /*verilator unroll_disable*/
      foreach (live[h]) begin
        if (live[h].coef_possible(slot, unit, value, low, high)) kept.push_back(live[h]);
        else if (expected == "") expected = live[h].coef_candidates(slot, unit, low, high);
      end
      live = kept;
      if (live.size() == 0) return $sformatf("COEF slot %0d unit %0d read %08h, expected one of%s", slot, unit, value, expected);
      return "";
    endfunction

    function string acc_read(int slot, int unit, int field, logic [31:0] value, longint low, longint high,
                             bit exact = 1'b0);
      block_model kept [$];
      string expected = "";
      /*verilator unroll_disable*/
      foreach (live[h]) begin
        if (live[h].acc_possible(slot, unit, field, value, low, high, exact)) kept.push_back(live[h]);
        else if (expected == "") expected = live[h].acc_candidates(slot, unit, field, low, high, exact);
      end
      live = kept;
      if (live.size() == 0)
        return $sformatf("ACCUM slot %0d unit %0d field %0d read %08h, expected one of%s", slot, unit, field, value, expected);
      return "";
    endfunction

    // frame_error, the bad block count and the update count at a read served
    // in [low, high]: the last event before the read decides, and each event
    // is only known within its own window.
    function bit status_possible(block_model model, bit value, int bad, int count, longint low, longint high);
      status_event_t events [$] = status_events;
      /*verilator unroll_disable*/
      foreach (model.error_log[i]) begin
        status_event_t error;
        error.low = model.error_log[i];
        error.high = model.error_log[i] + 4;
        error.sets = 1'b1;
        events.push_back(error);
      end
      /*verilator unroll_disable*/
      for (longint at = low; at <= high; at++) begin
        bit none_before = 1'b1;
        if (!model.count_possible(count, at, at) || !model.bad_possible(bad, at, at)) continue;
        /*verilator unroll_disable*/
        foreach (events[i]) if (events[i].low <= at) none_before = 1'b0;
        if (none_before && value == 1'b0) return 1'b1;
        /*verilator unroll_disable*/
        foreach (events[x]) begin
          if (events[x].sets == value && events[x].low <= at) begin
            longint placed = (events[x].high < at) ? events[x].high : at;
            bit last = 1'b1;
            /*verilator unroll_disable*/
            foreach (events[y]) if (y != x && events[y].low > placed && events[y].high < at) last = 1'b0;
            if (last) return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    function string status_read(bit frame_error, int bad, int count, longint low, longint high);
      block_model kept [$];
      string counts = (live.size() > 0) ? live[0].count_candidates(low, high) : "";
      string bads = (live.size() > 0) ? live[0].bad_candidates(low, high) : "";
      /*verilator unroll_disable*/
      foreach (live[h]) if (status_possible(live[h], frame_error, bad, count, low, high)) kept.push_back(live[h]);
      live = kept;
      if (live.size() == 0)
        return $sformatf("STATUS read frame_error %0d, bad block count %0d and update count %0d, which no ordering of errors, clears, bad blocks and swaps allows (in the read's cycles, bad block counts:%s, update counts:%s)",
                         frame_error, bad, count, bads, counts);
      return "";
    endfunction

    // Cycle of the newest swap that the first hypothesis has logged, which
    // can still lie ahead
    function longint last_swap();
      block_model model = live[0];
      return model.count_log[model.count_log.size() - 1].from_cycle;
    endfunction

    // The counts alone, where the rest of the word is checked elsewhere
    function string count_read(int bad, int count, longint low, longint high);
      block_model kept [$];
      string counts = (live.size() > 0) ? live[0].count_candidates(low, high) : "";
      string bads = (live.size() > 0) ? live[0].bad_candidates(low, high) : "";
      /*verilator unroll_disable*/
      foreach (live[h]) begin
        bit agree = 1'b0;
        /*verilator unroll_disable*/
        for (longint at = low; at <= high; at++)
          if (live[h].count_possible(count, at, at) && live[h].bad_possible(bad, at, at)) agree = 1'b1;
        if (agree) kept.push_back(live[h]);
      end
      live = kept;
      if (live.size() == 0)
        return $sformatf("STATUS bad block count read %0d and update count %0d, expected one of%s and one of%s",
                         bad, count, bads, counts);
      return "";
    endfunction
  endclass

endpackage
