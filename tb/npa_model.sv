// Reference model of the npa core, stepped once per clk edge
package npa_model_pkg;

  typedef struct packed {
    bit [19:0]        pb;
    bit [19:0]        pf;
    bit signed [17:0] k;
  } word_t;

  typedef struct packed {
    bit        enable;
    bit [31:0] freeze;
    bit [15:0] step;
    bit [19:0] init_power;
  } config_t;

  localparam config_t CONFIG_RESET = '{enable: 1'b0, freeze: 32'h0, step: 16'h6666, init_power: 20'h400};

  localparam int KIND_NONE = 0;
  localparam int KIND_ADAPT = 1;
  localparam int KIND_READBACK = 2;
  localparam int KIND_INIT = 3;

  localparam int LATENCY = 21;
  localparam int WRITE_EDGE = 17;
  localparam int POWER_MAX = (1 << 20) - 1;

  // Arithmetic helpers

  function automatic longint rnd(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int width);
    longint high = (longint'(1) <<< (width - 1)) - 1;
    longint low = -(longint'(1) <<< (width - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint clamp_power(longint value);
    if (value < 1) return 1;
    if (value > POWER_MAX) return POWER_MAX;
    return value;
  endfunction

  function automatic int recip(int index);
    return 32768 / (129 + 2 * index);
  endfunction

  function automatic int leading_one(longint value);
    int position = -1;
    for (int b = 0; b < 40; b++) if (value[b]) position = b;
    return position;
  endfunction

  function automatic int field_mu(bit [15:0] step, int stage);
    return int'(step[4*stage +: 4]);
  endfunction

  function automatic int field_lambda(bit [15:0] step);
    return int'(step[15:12]);
  endfunction

  function automatic int stage_scale(int stage);
    return (stage == 0) ? 5 : 1;
  endfunction

  // Lattice evaluator
  function automatic void lattice(input longint x[4], input longint k1, input longint k2,
                                  output longint ef2, output longint eb2,
                                  output longint ef3, output longint eb3);
    longint q1a, q1b, f1m, b1m, q2a, q2b;
    q1a = rnd(k1 * x[1], 16);
    q1b = rnd(k1 * x[2], 16);
    ef2 = 2 * x[0] - q1a;
    eb2 = 2 * x[2] - q1a;
    f1m = 2 * x[1] - q1b;
    b1m = 2 * x[3] - q1b;
    q2a = rnd(k2 * eb2, 17);
    q2b = rnd(k2 * f1m, 17);
    ef3 = sat(ef2 - q2a, 10);
    eb3 = sat(b1m - q2b, 10);
  endfunction

  // Gradient unit of one stage
  function automatic void gradient(input longint ef, input longint eb, input word_t word,
                                   input int scale, input int mu, input int lambda,
                                   output longint dk, output longint dpf, output longint dpb);
    longint k, pf, pb, sf, sb, ks, num, ptot, p;
    int l, index, s;
    k = longint'(word.k);
    pf = longint'(word.pf);
    pb = longint'(word.pb);
    sf = ef * ef;
    sb = eb * eb;
    dpf = rnd((sf <<< scale) - pf, lambda);
    dpb = rnd((sb <<< scale) - pb, lambda);
    ks = rnd(k * (sf + sb), 17);
    num = 2 * ef * eb - ks;
    ptot = pf + pb;
    if (ptot < 2) ptot = 2;
    l = leading_one(ptot);
    if (l >= 6) index = int'(ptot >>> (l - 6)) - 64;
    else index = int'(ptot <<< (6 - l)) - 64;
    p = num * recip(index);
    s = l + mu - 9 - scale;
    if (s > 0) dk = sat(rnd(p, s), 18);
    else dk = sat(p <<< (-s), 18);
  endfunction

  function automatic word_t merge(word_t latest, longint dk, longint dpf, longint dpb);
    word_t result;
    result.k = 18'(sat(longint'(latest.k) + dk, 18));
    result.pf = 20'(clamp_power(longint'(latest.pf) + dpf));
    result.pb = 20'(clamp_power(longint'(latest.pb) + dpb));
    return result;
  endfunction

  // Step-up conversion to {tap3, tap2, tap1}
  function automatic bit [35:0] step_up(longint k1, longint k2, longint k3);
    longint u, a1p, a2p, t1, t2, a1, a2, a3;
    bit [11:0] tap1, tap2, tap3;
    u = (longint'(1) <<< 17) - k2;
    a1p = -rnd(k1 * u, 17);
    a2p = -k2;
    t1 = rnd(k3 * a2p, 17);
    t2 = rnd(k3 * a1p, 17);
    a1 = a1p - t1;
    a2 = a2p - t2;
    a3 = -k3;
    tap1 = 12'(rnd(a1, 8));
    tap2 = 12'(rnd(a2, 8));
    tap3 = 12'(rnd(a3, 8));
    return {tap3, tap2, tap1};
  endfunction

  // One adaptation: three stage words from the read and latest views
  function automatic void adapt_words(input word_t read_word[3], input word_t latest_word[3],
                                      input longint x[4], input bit [15:0] step, input bit init_seen,
                                      output word_t new_word[3]);
    longint ef[3], eb[3], dk, dpf, dpb;
    lattice(x, longint'(read_word[0].k), longint'(read_word[1].k), ef[1], eb[1], ef[2], eb[2]);
    ef[0] = x[0];
    eb[0] = x[1];
    for (int m = 0; m < 3; m++) begin
      gradient(ef[m], eb[m], read_word[m], stage_scale(m), field_mu(step, m), field_lambda(step), dk, dpf, dpb);
      new_word[m] = init_seen ? latest_word[m] : merge(latest_word[m], dk, dpf, dpb);
    end
  endfunction

  function automatic bit [45:0] tap_word(word_t merged[3], bit [9:0] context_index);
    return {step_up(longint'(merged[0].k), longint'(merged[1].k), longint'(merged[2].k)), context_index};
  endfunction

  function automatic word_t init_word(bit [19:0] power);
    word_t result;
    result.k = '0;
    result.pf = power;
    result.pb = power;
    return result;
  endfunction

  // Hand-worked cases from the arithmetic formulas
  function automatic int self_test();
    int failures = 0;
    longint ef2, eb2, ef3, eb3, dk, dpf, dpb;
    longint x[4];
    word_t word;
    bit [35:0] taps;

    if (rnd(5, 1) != 3 || rnd(-5, 1) != -2 || rnd(-3, 2) != -1 || rnd(-2, 2) != 0) failures++;
    if (recip(0) != 254 || recip(32) != 169 || recip(63) != 128) failures++;

    taps = step_up(104858, -65536, 0);
    if ($signed(taps[11:0]) != -614 || $signed(taps[23:12]) != 256 || taps[35:24] != 0) failures++;
    taps = step_up(-131072, -131072, -131072);
    if ($signed(taps[11:0]) != 1536 || $signed(taps[35:24]) != 512) failures++;

    x = '{10, 5, -3, 7};
    lattice(x, 65536, -32768, ef2, eb2, ef3, eb3);
    if (ef2 != 15 || eb2 != -11 || ef3 != 12 || eb3 != 20) failures++;

    word = init_word(20'd1024);
    gradient(10, 5, word, 5, 6, 6, dk, dpf, dpb);
    if (dk != 3175 || dpf != 34 || dpb != -3) failures++;

    word = init_word(20'd1);
    gradient(1, 1, word, 5, 4, 4, dk, dpf, dpb);
    if (dk != 131071 || dpf != 2 || dpb != 2) failures++;

    word = '{pb: 20'hFFFFE, pf: 20'd5, k: 18'sd131000};
    word = merge(word, 1000, -10, 5);
    if (word.k != 18'sd131071 || word.pf != 1 || word.pb != 20'hFFFFF) failures++;

    return failures;
  endfunction

  // Core model
  class npa_core_model;

    // Context store as committed, and the writes of the last sixteen slots
    word_t mem[1024][3];
    bit unknown[1024];
    int last_write[1024];
    int write_slot[16];
    bit write_valid[16];
    bit write_init[16];
    bit [9:0] write_context[16];
    word_t write_word[16][3];

    // Slot records by capture edge
    int rec_edge[64];
    bit rec_adapt[64];
    bit [4:0] rec_set[64];
    bit rec_raw_valid[64];
    bit [31:0] rec_raw_noise[64];
    bit [3:0] rec_raw_nrz[64];
    bit [9:0] rec_context[64];
    longint rec_x[64][4];
    int rec_kind[64];
    bit [9:0] rec_slot_context[64];
    config_t rec_config[64];
    bit rec_done[64];
    bit rec_tap[64];
    bit [45:0] rec_data[64];
    bit rec_unsure[64];
    int eval_next;
    int reset_due;
    int reset_delay;

    // Selector
    bit ready;
    bit ready_by_tap;
    config_t ready_config;
    bit selector_lost;
    int phase;
    bit previous_ok;
    longint previous_x[4];
    bit [3:0] previous_nrz;

    // Core copy of the configuration and writes on their way
    config_t cfg;
    config_t cfg_queue[$];
    int cfg_earliest;
    int cfg_deadline[$];
    int cfg_written;
    int cfg_taken_count;

    // Command in progress
    bit cmd_pending;
    bit cmd_active;
    int cmd_op;
    bit [9:0] cmd_context;
    int cmd_t0;
    int cmd_count;
    int cmd_total;
    int cmd_earliest;
    int cmd_cut_edge;
    bit cmd_blind;
    bit cmd_placed;
    bit cmd_cut_by_reset;
    int cmd_maybe_start;
    int cmd_config_mark;
    word_t rb_word[3];
    bit rb_valid;

    // Expected tap port
    bit out_valid;
    bit [45:0] out_data;

    bit debug;

    // Results
    int errors;
    int taps_checked;
    int slots_adapted;
    int slots_command;
    int init_seen_count;
    int latest_distance;
    bit collision;
    int distance_count[14];
    int collision_count;
    string messages[$];

    function new();
      for (int c = 0; c < 1024; c++) begin
        unknown[c] = 1'b1;
        last_write[c] = -1000;
        for (int m = 0; m < 3; m++) mem[c][m] = '0;
      end
      for (int i = 0; i < 16; i++) begin
        write_slot[i] = -1000;
        write_valid[i] = 1'b0;
        write_init[i] = 1'b0;
        write_context[i] = '0;
        for (int m = 0; m < 3; m++) write_word[i][m] = '0;
      end
      for (int i = 0; i < 64; i++) begin
        rec_edge[i] = -1000;
        rec_adapt[i] = 1'b0;
        rec_set[i] = '0;
        rec_raw_valid[i] = 1'b0;
        rec_raw_noise[i] = '0;
        rec_raw_nrz[i] = '0;
        rec_context[i] = '0;
        for (int j = 0; j < 4; j++) rec_x[i][j] = 0;
        rec_kind[i] = KIND_NONE;
        rec_slot_context[i] = '0;
        rec_config[i] = CONFIG_RESET;
        rec_done[i] = 1'b1;
        rec_tap[i] = 1'b0;
        rec_data[i] = '0;
        rec_unsure[i] = 1'b0;
      end
      eval_next = 1;
      reset_due = -1;
      reset_delay = 2;
      ready = 1'b0;
      ready_by_tap = 1'b0;
      ready_config = CONFIG_RESET;
      selector_lost = 1'b0;
      phase = 0;
      previous_ok = 1'b0;
      for (int j = 0; j < 4; j++) previous_x[j] = 0;
      previous_nrz = '0;
      cfg = CONFIG_RESET;
      cfg_earliest = 0;
      cfg_deadline.delete();
      cfg_written = 0;
      cfg_taken_count = 0;
      cmd_pending = 1'b0;
      cmd_active = 1'b0;
      cmd_op = 0;
      cmd_context = '0;
      cmd_t0 = -1;
      cmd_count = 0;
      cmd_total = 0;
      cmd_earliest = 0;
      cmd_cut_edge = -1;
      cmd_blind = 1'b0;
      cmd_placed = 1'b0;
      cmd_cut_by_reset = 1'b0;
      cmd_maybe_start = -1;
      for (int m = 0; m < 3; m++) rb_word[m] = '0;
      rb_valid = 1'b0;
      out_valid = 1'b0;
      out_data = '0;
      debug = 1'b0;
      errors = 0;
      taps_checked = 0;
      slots_adapted = 0;
      slots_command = 0;
      init_seen_count = 0;
      latest_distance = 0;
      collision = 1'b0;
      for (int d = 0; d < 14; d++) distance_count[d] = 0;
      collision_count = 0;
    endfunction

    function void fail(string text);
      errors++;
      messages.push_back(text);
    endfunction

    // Store views

    function void commit(int index);
      if (write_valid[index]) begin
        for (int m = 0; m < 3; m++) mem[write_context[index]][m] = write_word[index][m];
        unknown[write_context[index]] = 1'b0;
        write_valid[index] = 1'b0;
      end
    endfunction

    // Commit every write still held, oldest first
    function void flush_writes();
      int oldest;
      forever begin
        oldest = -1;
        for (int i = 0; i < 16; i++)
          if (write_valid[i] && (oldest < 0 || write_slot[i] < write_slot[oldest])) oldest = i;
        if (oldest < 0) break;
        commit(oldest);
      end
    endfunction

    // latest(t, C) and the initialization flag of slots t-13 to t-1
    function bit latest_view(int t, bit [9:0] context_index, output word_t latest[3], output bit init_seen);
      bit found = 1'b0;
      init_seen = 1'b0;
      latest_distance = 0;
      collision = 1'b0;
      for (int m = 0; m < 3; m++) latest[m] = mem[context_index][m];
      for (int d = 1; d <= 13; d++) begin
        int index = (t - d) & 15;
        if (write_slot[index] == t - d && write_valid[index] && write_context[index] == context_index) begin
          if (!found) begin
            for (int m = 0; m < 3; m++) latest[m] = write_word[index][m];
            latest_distance = d;
          end
          if (d == 13) collision = 1'b1;
          found = 1'b1;
          if (write_init[index]) init_seen = 1'b1;
        end
      end
      return found;
    endfunction

    function void push_write(int t, bit [9:0] context_index, bit is_init, word_t word[3]);
      int index = t & 15;
      write_slot[index] = t;
      write_valid[index] = 1'b1;
      write_init[index] = is_init;
      write_context[index] = context_index;
      for (int m = 0; m < 3; m++) write_word[index][m] = word[m];
      last_write[context_index] = t;
    endfunction

    // Delivery captured at edge t
    function void capture(int t, bit valid, bit [31:0] noise, bit [3:0] nrz, bit [4:0] set_number);
      int r = t & 63;
      rec_edge[r] = t;
      rec_kind[r] = KIND_NONE;
      rec_done[r] = 1'b0;
      rec_tap[r] = 1'b0;
      rec_unsure[r] = 1'b0;
      rec_raw_valid[r] = valid;
      rec_raw_noise[r] = noise;
      rec_raw_nrz[r] = nrz;
      if (ready_by_tap && !valid) fail($sformatf("edge %0d: det_valid low while READY is taken from the tap stream", t));
      select(t, valid, noise, nrz, set_number);
    endfunction

    // Input selector: phase, histories, window and condition
    function void select(int t, bit valid, bit [31:0] noise, bit [3:0] nrz, bit [4:0] set_number);
      int r = t & 63;
      longint sample[4];
      bit [4:0] condition;
      rec_adapt[r] = 1'b0;
      rec_set[r] = set_number;
      rec_context[r] = '0;
      for (int j = 0; j < 4; j++) rec_x[r][j] = 0;

      if (selector_lost) begin
        if (valid && !(cfg.freeze[set_number] && all_pending_freeze(set_number)))
          fail($sformatf("edge %0d: delivery of unfrozen set %0d while the selector state is unknown", t, set_number));
        return;
      end

      if (!(valid && ready)) begin
        previous_ok = 1'b0;
        return;
      end

      for (int j = 0; j < 4; j++) sample[j] = longint'($signed(noise[8*j +: 8]));
      for (int j = 0; j < 4; j++) begin
        int position = phase - j;
        rec_x[r][j] = (position >= 0) ? sample[position] : previous_x[position + 4];
      end
      for (int b = 0; b < 5; b++) begin
        int position = phase - 4 + b;
        condition[b] = (position >= 0) ? nrz[position] : previous_nrz[position + 4];
      end
      rec_adapt[r] = previous_ok;
      rec_context[r] = {set_number, condition};

      phase = (phase + 1) % 4;
      previous_ok = 1'b1;
      for (int j = 0; j < 4; j++) previous_x[j] = sample[j];
      previous_nrz = nrz;
    endfunction

    function bit all_pending_freeze(bit [4:0] set_number);
      foreach (cfg_queue[i]) if (!cfg_queue[i].freeze[set_number]) return 1'b0;
      return 1'b1;
    endfunction

    function bit candidate(int r, config_t c);
      return rec_adapt[r] && c.enable && !c.freeze[rec_set[r]];
    endfunction

    function bit [9:0] command_context(int index);
      case (cmd_op)
        1: return cmd_context;
        2: return {cmd_context[9:5], 5'(index)};
        default: return 10'(index);
      endcase
    endfunction

    function bit [45:0] init_tap(bit [9:0] context_index);
      return {36'h0, context_index};
    endfunction

    // Taps that slot t would send as an adaptation, with no change to the model
    function bit [45:0] adapt_preview(int t);
      int r = t & 63;
      word_t read_word[3], latest[3], new_word[3];
      bit init_seen;
      bit [9:0] c = rec_context[r];
      if (t - 14 >= 1) commit((t - 14) & 15);
      void'(latest_view(t, c, latest, init_seen));
      for (int m = 0; m < 3; m++) read_word[m] = mem[c][m];
      adapt_words(read_word, latest, rec_x[r], cfg.step, init_seen, new_word);
      return tap_word(new_word, c);
    endfunction

    // A configuration written before the command request would change this slot. The core
    // takes it before the command's first slot, so a missing tap here is that configuration.
    function bit earlier_config_differs(int r, bit cand);
      for (int i = 0; i < cfg_queue.size() && cfg_taken_count + i < cmd_config_mark; i++)
        if (candidate(r, cfg_queue[i]) != cand) return 1'b1;
      return 1'b0;
    endfunction

    // The command's first slot is t. Its request waited for every configuration written
    // before it, so the core holds them from that slot on.
    function void place_command(int t);
      cmd_pending = 1'b0;
      cmd_active = 1'b1;
      cmd_placed = 1'b1;
      cmd_t0 = t;
      cmd_count = 0;
      while (cfg_taken_count < cmd_config_mark && cfg_queue.size() > 0) take_config();
    endfunction

    // Slot t, taken for an adaptation because both gave the same taps, was the first
    // initialization slot of the command
    function void start_command_late(int t);
      int r = t & 63;
      word_t new_word[3];
      place_command(t);
      cmd_count = 1;
      rec_kind[r] = KIND_INIT;
      rec_slot_context[r] = command_context(0);
      for (int m = 0; m < 3; m++) new_word[m] = init_word(rec_config[r].init_power);
      push_write(t, command_context(0), 1'b1, new_word);
      slots_adapted--;
      slots_command++;
      if (debug) $display("DEBUG slot %0d: first initialization slot, found one slot late", t);
    endfunction

    // Slot kind of slot t; have_observation says whether the tap port of this slot was seen
    function bit resolve(int t, bit observed, bit have_observation, bit [45:0] observed_data = '0);
      int r = t & 63;
      bit ambiguous = 1'b0;
      bit cand;
      bit init_op = cmd_op >= 2;
      bit init_seen = observed && observed_data == init_tap(command_context(cmd_active ? cmd_count : 0));

      // Writes the core has surely taken by now
      while (cfg_queue.size() > 0 && t >= cfg_deadline[0]) take_config();
      cand = candidate(r, cfg);

      // A slot that could have been taken by the command without a trace at the port.
      // Initialization slots always send taps, readback slots never.
      if ((cmd_pending || (cmd_active && cmd_cut_edge >= 0)) && t >= cmd_earliest
          && !(have_observation && (cand || init_op))) begin
        cmd_blind = 1'b1;
        rec_unsure[r] = 1'b1;
      end

      // After presetn the core stops issuing command slots within a few edges
      if (cmd_cut_edge >= 0 && (cmd_active || cmd_pending)) begin
        rec_unsure[r] = 1'b1;
        if (t >= cmd_cut_edge + 6) begin
          if (cmd_blind) doubt_command();
          cmd_active = 1'b0;
          cmd_pending = 1'b0;
        end
        else if (cmd_active && t >= cmd_cut_edge - 2) begin
          if (!have_observation) ambiguous = 1'b1;
          else if (init_op) begin
            if (!init_seen) cmd_active = 1'b0;
          end
          else if (cand && observed) cmd_active = 1'b0;
        end
      end
      if (cmd_active) begin
        rec_kind[r] = (cmd_op == 1) ? KIND_READBACK : KIND_INIT;
        rec_slot_context[r] = command_context(cmd_count);
        rec_config[r] = cfg;
        cmd_count++;
        slots_command++;
        if (cmd_count == cmd_total) cmd_active = 1'b0;
        if (ambiguous) rec_unsure[r] = 1'b1;
        return ambiguous;
      end

      // An adaptation with the same taps as the first initialization slot leaves the
      // start open until the next slot shows the second context or not
      if (cmd_pending && init_op && cmd_maybe_start == t - 1 && have_observation && observed
          && observed_data == init_tap(command_context(1))) begin
        start_command_late(t - 1);
        cmd_maybe_start = -1;
        return resolve(t, observed, have_observation, observed_data);
      end
      cmd_maybe_start = -1;

      if (cmd_pending && t >= cmd_earliest && init_op) begin
        if (!have_observation) begin
          if (cand) ambiguous = 1'b1;
        end
        else if (init_seen) begin
          if (cand && adapt_preview(t) == observed_data) cmd_maybe_start = t;
          else begin
            place_command(t);
            return resolve(t, observed, have_observation, observed_data);
          end
        end
      end
      else if (cmd_pending && t >= cmd_earliest && cand && !earlier_config_differs(r, cand)) begin
        if (!have_observation) ambiguous = 1'b1;
        else if (!observed) begin
          place_command(t);
          return resolve(t, observed, have_observation, observed_data);
        end
      end

      if (cfg_queue.size() > 0 && t >= cfg_earliest) begin
        for (int i = 0; i < cfg_queue.size(); i++) begin
          if (candidate(r, cfg_queue[i]) != cand) begin
            if (!have_observation) ambiguous = 1'b1;
            else if (observed != cand) begin
              if (debug) $display("DEBUG slot %0d set %0d: configuration %0d of %0d taken from the tap stream", t, rec_set[r], i + 1, cfg_queue.size());
              for (int j = 0; j <= i; j++) take_config();
              cand = candidate(r, cfg);
            end
            break;
          end
        end
      end

      rec_config[r] = cfg;
      rec_kind[r] = cand ? KIND_ADAPT : KIND_NONE;
      rec_slot_context[r] = rec_context[r];
      if (ambiguous) rec_unsure[r] = 1'b1;
      return ambiguous;
    endfunction

    function void evaluate(int t);
      int r = t & 63;
      word_t read_word[3], latest[3], new_word[3];
      bit init_seen, from_history;
      bit [9:0] c = rec_slot_context[r];

      if (t - 14 >= 1) commit((t - 14) & 15);
      if (write_slot[t & 15] != t) write_valid[t & 15] = 1'b0;

      case (rec_kind[r])
        KIND_ADAPT: begin
          from_history = latest_view(t, c, latest, init_seen);
          for (int m = 0; m < 3; m++) read_word[m] = mem[c][m];
          if (unknown[c] && !(from_history && init_seen))
            fail($sformatf("slot %0d: adaptation of context %0d, whose store word the model does not know", t, c));
          adapt_words(read_word, latest, rec_x[r], rec_config[r].step, init_seen, new_word);
          if (debug) $display("DEBUG slot %0d context %h window %0d %0d %0d %0d read %h %h %h latest %h %h %h",
                              t, c, rec_x[r][0], rec_x[r][1], rec_x[r][2], rec_x[r][3], read_word[0], read_word[1],
                              read_word[2], latest[0], latest[1], latest[2]);
          if (init_seen) init_seen_count++;
          distance_count[latest_distance]++;
          if (collision) collision_count++;
          push_write(t, c, 1'b0, new_word);
          rec_tap[r] = 1'b1;
          rec_data[r] = tap_word(new_word, c);
          slots_adapted++;
        end
        KIND_INIT: begin
          for (int m = 0; m < 3; m++) new_word[m] = init_word(rec_config[r].init_power);
          push_write(t, c, 1'b1, new_word);
          rec_tap[r] = 1'b1;
          rec_data[r] = init_tap(c);
        end
        KIND_READBACK: begin
          from_history = latest_view(t, c, latest, init_seen);
          if (unknown[c] && !from_history)
            fail($sformatf("slot %0d: readback of context %0d, whose store word the model does not know", t, c));
          rb_word = latest;
          rb_valid = 1'b1;
        end
        default: ;
      endcase
      rec_done[r] = 1'b1;
      eval_next = t + 1;
    endfunction

    function bit record_ok(int t);
      return t >= 1 && rec_edge[t & 63] == t;
    endfunction

    // Compare the tap port value sampled before edge e with the slot e-21
    function void observe(int e, bit tap_valid, bit [45:0] tap_data);
      int t = e - LATENCY;
      bit expect_valid = 1'b0;
      while (eval_next < t) begin
        if (record_ok(eval_next) && !rec_done[eval_next & 63]) begin
          void'(resolve(eval_next, 1'b0, 1'b0));
          evaluate(eval_next);
        end
        else eval_next++;
      end
      // With traffic streaming through READY, the first tap marks the delivery before it as
      // the first one accepted
      if (ready_by_tap && !ready && tap_valid && record_ok(t - 1) && rec_raw_valid[(t - 1) & 63]) begin
        ready = 1'b1;
        ready_by_tap = 1'b0;
        cfg = ready_config;
        drop_configs();
        phase = 0;
        previous_ok = 1'b0;
        for (int u = t - 1; u < e; u++)
          if (record_ok(u)) select(u, rec_raw_valid[u & 63], rec_raw_noise[u & 63], rec_raw_nrz[u & 63], rec_set[u & 63]);
      end
      if (record_ok(t)) begin
        if (!rec_done[t & 63]) begin
          void'(resolve(t, tap_valid, 1'b1, tap_data));
          evaluate(t);
        end
        if (rec_tap[t & 63]) begin
          expect_valid = 1'b1;
          out_data = rec_data[t & 63];
        end
      end
      out_valid = expect_valid;
      if (tap_valid !== out_valid || tap_data !== out_data) begin
        fail($sformatf("edge %0d (slot %0d): tap_valid %b tap_data %h, model %b %h", e, t, tap_valid, tap_data,
                       out_valid, out_data));
      end
      if (tap_valid && out_valid) taps_checked++;
    endfunction

    // rst_n sampled low at edge e clears the core at edge e+2, or at edge e in test mode
    function void reset_sampled(int e);
      if (reset_due < 0) reset_due = e + reset_delay;
    endfunction

    function void tick(int e);
      if (reset_due == e) begin
        core_reset(e);
        reset_due = -1;
      end
    endfunction

    // Core registers cleared at edge e: writes up to slot e-17 land, the rest is dropped
    function void core_reset(int e);
      bit ambiguous;
      bit [9:0] doubtful[$];

      for (int t = eval_next; t <= e; t++) begin
        int r = t & 63;
        if (!record_ok(t) || rec_done[r]) begin
          eval_next = t + 1;
          continue;
        end
        if (debug && rec_adapt[r]) $display("DEBUG reset %0d: slot %0d context %h adapt %b", e, t, rec_context[r], rec_adapt[r]);
        if (t <= e - WRITE_EDGE) begin
          ambiguous = resolve(t, 1'b0, 1'b0);
          if (cmd_pending && candidate(r, cfg)) ambiguous = 1'b1;
          evaluate(t);
          if (ambiguous) begin
            rec_unsure[r] = 1'b1;
            doubtful.push_back(rec_context[r]);
            doubtful.push_back(rec_slot_context[r]);
          end
        end
        else begin
          rec_kind[r] = KIND_NONE;
          rec_unsure[r] = 1'b1;
          rec_done[r] = 1'b1;
          eval_next = t + 1;
        end
        rec_tap[r] = 1'b0;
      end
      flush_writes();
      foreach (doubtful[i]) unknown[doubtful[i]] = 1'b1;

      // A command the model could not place may have landed in part. A readback of a context
      // that no slot wrote since the request returns the stored word wherever it was placed.
      if (cmd_pending && cmd_op == 1 && !unknown[cmd_context] && last_write[cmd_context] < cmd_earliest) begin
        for (int m = 0; m < 3; m++) rb_word[m] = mem[cmd_context][m];
        rb_valid = 1'b1;
      end
      if (cmd_pending) doubt_command();
      if (cmd_active) cmd_cut_by_reset = 1'b1;
      cmd_pending = 1'b0;
      cmd_active = 1'b0;

      drop_configs();
      ready = 1'b0;
      ready_by_tap = 1'b0;
      selector_lost = 1'b0;
      phase = 0;
      previous_ok = 1'b0;
      out_valid = 1'b0;
      out_data = '0;
    endfunction

    function void set_ready(config_t c);
      ready = 1'b1;
      cfg = c;
      drop_configs();
    endfunction

    function void ready_from_taps(config_t c);
      ready_by_tap = 1'b1;
      ready_config = c;
    endfunction

    function void lose_selector();
      selector_lost = 1'b1;
    endfunction

    function void take_config();
      cfg = cfg_queue.pop_front();
      void'(cfg_deadline.pop_front());
      cfg_taken_count++;
    endfunction

    function void drop_configs();
      cfg_queue.delete();
      cfg_deadline.delete();
      cfg_taken_count = cfg_written;
    endfunction

    // Configuration written at APB edge e, or taken by the core before edge e
    function void cfg_write(config_t c, int e);
      if (cfg_queue.size() == 0) cfg_earliest = e - 2;
      cfg_queue.push_back(c);
      cfg_deadline.push_back(1 << 30);
      cfg_written++;
    endfunction

    function void cfg_taken(int e);
      foreach (cfg_deadline[i]) if (cfg_deadline[i] > e - 2) cfg_deadline[i] = e - 2;
    endfunction

    // Commands
    function void cmd_request(int op, bit [9:0] context_index, int e);
      cmd_pending = 1'b1;
      cmd_active = 1'b0;
      cmd_op = op;
      cmd_context = context_index;
      cmd_total = (op == 1) ? 1 : (op == 2) ? 32 : 1024;
      cmd_count = 0;
      cmd_t0 = -1;
      cmd_earliest = e - 2;
      cmd_cut_edge = -1;
      cmd_blind = 1'b0;
      cmd_placed = 1'b0;
      cmd_cut_by_reset = 1'b0;
      cmd_maybe_start = -1;
      cmd_config_mark = cfg_written;
      rb_valid = 1'b0;
    endfunction

    // Edge at which the core acknowledges a command placed from the tap stream: the
    // write of the last initialization slot, or the readback capture
    function int cmd_ack_edge();
      if (!cmd_placed) return -1;
      return cmd_t0 + cmd_total - 1 + WRITE_EDGE;
    endfunction

    // APB completion of a command at edge e; returns 0 when the model cannot place it
    function bit cmd_complete(int e);
      if (cmd_placed) begin
        if (cmd_active)
          fail($sformatf("edge %0d: command completed with OKAY after %0d of its %0d slots", e, cmd_count, cmd_total));
        if (cmd_cut_by_reset)
          fail($sformatf("edge %0d: command completed with OKAY although rst_n dropped some of its writes", e));
        while (cfg_queue.size() > 0) take_config();
        return 1'b1;
      end
      if (!cmd_pending) return 1'b1;
      if (cmd_op >= 2) begin
        fail($sformatf("edge %0d: initialization completed with OKAY, but no initialization tap was seen", e));
        return 1'b0;
      end
      for (int t = eval_next; t <= e; t++) begin
        if (record_ok(t) && !rec_done[t & 63] && candidate(t & 63, cfg)) begin
          fail($sformatf("edge %0d: command completed while slot %0d could still have been replaced", e, t));
          return 1'b0;
        end
      end
      for (int t = eval_next; t <= e; t++) begin
        if (record_ok(t) && !rec_done[t & 63]) begin
          void'(resolve(t, 1'b0, 1'b0));
          evaluate(t);
        end
      end
      eval_next = e + 1;
      flush_writes();

      // The command waited for every configuration written before it
      while (cfg_queue.size() > 0) take_config();
      cmd_pending = 1'b0;
      cmd_t0 = e;
      for (int i = 0; i < cmd_total; i++) begin
        bit [9:0] c = command_context(i);
        if (cmd_op == 1) begin
          if (unknown[c]) fail($sformatf("edge %0d: readback of context %0d, whose store word the model does not know", e, c));
          for (int m = 0; m < 3; m++) rb_word[m] = mem[c][m];
          rb_valid = 1'b1;
        end
        else begin
          for (int m = 0; m < 3; m++) mem[c][m] = init_word(cfg.init_power);
          unknown[c] = 1'b0;
          last_write[c] = e;
        end
      end
      slots_command += cmd_total;
      return 1'b1;
    endfunction

    // Initialization slots the model could not place: targets not already holding the
    // initial word become unknown, together with any write of theirs still in flight
    function void doubt_command();
      word_t latest[3];
      bit init_seen;
      bit [9:0] c;
      word_t initial_word = init_word(cfg.init_power);
      if (cmd_op >= 2) begin
        for (int i = (cmd_active ? cmd_count : 0); i < cmd_total; i++) begin
          c = command_context(i);
          void'(latest_view(eval_next, c, latest, init_seen));
          if (latest[0] != initial_word || latest[1] != initial_word || latest[2] != initial_word) begin
            unknown[c] = 1'b1;
            for (int j = 0; j < 16; j++) if (write_context[j] == c) write_valid[j] = 1'b0;
          end
        end
      end
      cmd_pending = 1'b0;
      cmd_active = 1'b0;
    endfunction

    // Command ended with PSLVERR or by presetn before the model placed it
    function void cmd_abandon();
      if (cmd_pending || cmd_active) doubt_command();
    endfunction

    function void apb_reset(int e);
      if (cmd_pending || cmd_active) cmd_cut_edge = e;
    endfunction

    function bit set_unknown(bit [4:0] set_number);
      for (int c = 0; c < 32; c++) if (unknown[{set_number, 5'(c)}]) return 1'b1;
      return 1'b0;
    endfunction

    // Word read from the design for a context that the model had lost
    function void learn(bit [9:0] context_index, word_t word[3]);
      for (int m = 0; m < 3; m++) mem[context_index][m] = word[m];
      unknown[context_index] = 1'b0;
    endfunction

    function word_t store_word(bit [9:0] context_index, int stage);
      return mem[context_index][stage];
    endfunction

  endclass

endpackage
