`timescale 1ns/1ps
package pme_ref_pkg;

  // sizes
  localparam int SLICES = 4;
  localparam int SETS = 512;
  localparam int WAYS = 4;
  localparam int LINES = 64;
  localparam int MIG_ENTRIES = 8;
  localparam int LOCAL_CREDITS = 16;
  localparam int DRAIN_CYCLES = 2048;
  localparam int CLEAR_CYCLES = 256;
  localparam int POOL_PUSH_LIMIT = 16;
  localparam int VERDICT_LATENCY = 6;

  // bist run from the pin, in clk_core edges from the first that samples mbist_start high
  // to the one that raises mbist_done (specification, Memory BIST)
  localparam int MARCH_OPERATIONS = 10;
  localparam int COUNTER_WORDS = 256;
  localparam int BIST_START_EDGES = 5;
  localparam int BIST_SETTLE_EDGES = 8;
  localparam int BIST_END_EDGES = 5;
  localparam int BIST_PIN_EDGES = BIST_START_EDGES + BIST_SETTLE_EDGES + MARCH_OPERATIONS * COUNTER_WORDS
                                  + BIST_END_EDGES;

  // allowances where the timing is left open
  localparam int CONFIG_LATENCY = 64;
  localparam int SWEEP_CYCLES = 2048;
  localparam int ALLOCATE_BOUND = 1024;
  localparam int RETIRE_SLACK = 16;
  localparam int RESTART_SLACK = 512;
  localparam int REORDER_WINDOW = 512;

  // verdict codes
  localparam logic [1:0] CODE_PEER = 2'd0;
  localparam logic [1:0] CODE_TRACKED = 2'd1;
  localparam logic [1:0] CODE_LOCAL = 2'd2;

  // way states
  localparam int WAY_INVALID = 0;
  localparam int WAY_COUNTING = 1;
  localparam int WAY_MIGRATING = 2;
  localparam int WAY_MIGRATED = 3;

  // entry states as seen from the ports
  localparam int ENTRY_ELIGIBLE = 0;
  localparam int ENTRY_TRACKED = 1;
  localparam int ENTRY_COMMITTED = 2;
  localparam int ENTRY_RETIRE = 3;

  // eligibility
  localparam int NEVER = 0;
  localparam int POSSIBLE = 1;
  localparam int DEFINITE = 2;

  // register indices of the pclk-side file
  localparam int REG_CTRL = 0;
  localparam int REG_THRESHOLD = 1;
  localparam int REG_DECAY = 2;
  localparam int REG_REDO = 3;
  localparam int REG_RETIRE = 4;

  typedef logic [32:0] page_t;
  typedef logic [255:0] beat_t;
  typedef bit [38:0] line_key_t;
  typedef bit [30:0] local_key_t;

  class pme_log;
    static int errors = 0;
    static int now = 0;
    static int shown = 0;

    static function void error(string text);
      errors++;
      if (shown < 40) begin
        shown++;
        $display("BENCH ERROR cycle %0d (%0t): %s", now, $realtime, text);
      end
    endfunction

    static function void note(string text);
      $display("bench: cycle %0d: %s", now, text);
    endfunction
  endclass

  // page hashing
  function automatic logic [10:0] page_hash(page_t page);
    return page[10:0] ^ page[21:11] ^ page[32:22];
  endfunction

  function automatic int page_slice(page_t page);
    logic [10:0] h;
    h = page_hash(page);
    return int'(h[10:9]);
  endfunction

  function automatic int page_set(page_t page);
    logic [10:0] h;
    h = page_hash(page);
    return int'(h[8:0]);
  endfunction

  function automatic page_t make_page(int slice, int set, logic [21:0] tag);
    logic [10:0] h;
    h = {slice[1:0], set[8:0]};
    return {tag, h ^ tag[10:0] ^ tag[21:11]};
  endfunction

  function automatic line_key_t line_key(page_t page, int line);
    return {page, line[5:0]};
  endfunction

  function automatic local_key_t local_key(int frame, int line, int beat);
    return {frame[23:0], line[5:0], beat[0]};
  endfunction

  // line contents
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // beat 1 is the complement of beat 0, so that every bit toggles between consecutive beats
  function automatic beat_t line_data(page_t page, int line, int beat, int version);
    logic [31:0] seed;
    beat_t data;
    seed = mix32(page[31:0]) ^ mix32({page[32], 1'b0, line[5:0], 24'h5a5a5a} ^ (version * 32'h9e3779b9));
    for (int i = 0; i < 8; i++) begin
      data[32*i +: 32] = mix32(seed + i);
    end
    if (beat != 0) begin
      data = ~data;
    end
    return data;
  endfunction

  class pme_random;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9e3779b97f4a7c15 ^ {32'h0, seed};
      state = state * 64'hbf58476d1ce4e5b9;
      if (state == 0) begin
        state = 1;
      end
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function page_t page();
      return {next(), next()} & 33'h1_ffff_ffff;
    endfunction
  endclass

  // register values in force in the core, with a window after every change
  class pme_settings;
    int old_value [5];
    int new_value [5];
    int settle [5];
    int decay_first_low;
    int decay_first_high;

    function new();
      defaults(0);
      for (int i = 0; i < 5; i++) begin
        old_value[i] = new_value[i];
        settle[i] = 0;
      end
    endfunction

    static function int reset_value(int index);
      case (index)
        REG_CTRL: return 3;
        REG_THRESHOLD: return 64;
        REG_DECAY: return 65536;
        REG_REDO: return 4;
        default: return 64;
      endcase
    endfunction

    function void defaults(int now);
      for (int i = 0; i < 5; i++) begin
        write(i, reset_value(i), now);
      end
    endfunction

    function void write(int index, int value, int now);
      old_value[index] = (now >= settle[index]) ? new_value[index] : old_value[index];
      new_value[index] = value;
      settle[index] = now + CONFIG_LATENCY;
      if (index == REG_DECAY) begin
        decay_first_low = now;
        decay_first_high = now + CONFIG_LATENCY + value;
      end
    endfunction

    // the decay timer restarts with every core reset
    function void core_restart(int now);
      decay_first_low = now + new_value[REG_DECAY] - 8;
      decay_first_high = now + new_value[REG_DECAY] + CONFIG_LATENCY;
    endfunction

    function int low(int index, int now);
      if (now >= settle[index]) begin
        return effective(index, new_value[index]);
      end
      return (effective(index, old_value[index]) < effective(index, new_value[index]))
             ? effective(index, old_value[index]) : effective(index, new_value[index]);
    endfunction

    function int high(int index, int now);
      if (now >= settle[index]) begin
        return effective(index, new_value[index]);
      end
      return (effective(index, old_value[index]) > effective(index, new_value[index]))
             ? effective(index, old_value[index]) : effective(index, new_value[index]);
    endfunction

    static function int effective(int index, int value);
      case (index)
        REG_THRESHOLD: return (value[7:0] == 0) ? 1 : int'(value[7:0]);
        REG_RETIRE: return (value[15:0] < 4) ? 4 : int'(value[15:0]);
        REG_REDO: return int'(value[3:0]);
        REG_DECAY: return int'(value[23:0]);
        default: return value;
      endcase
    endfunction

    function bit may_count(int now);
      return old_value[REG_CTRL][0] && now < settle[REG_CTRL] || new_value[REG_CTRL][0];
    endfunction

    function bit must_count(int now);
      return new_value[REG_CTRL][0] && (now >= settle[REG_CTRL] || old_value[REG_CTRL][0]);
    endfunction

    function bit may_migrate(int now);
      return old_value[REG_CTRL][1] && now < settle[REG_CTRL] || new_value[REG_CTRL][1];
    endfunction

    function bit must_migrate(int now);
      return new_value[REG_CTRL][1] && (now >= settle[REG_CTRL] || old_value[REG_CTRL][1]);
    endfunction
  endclass

  // set-associative counters, with a lower and an upper bound on every count
  class pme_counter_model;
    int state [SLICES][SETS][WAYS];
    int low [SLICES][SETS][WAYS];
    int high [SLICES][SETS][WAYS];
    bit [21:0] tag [SLICES][SETS][WAYS];
    bit maybe [SLICES][SETS][WAYS];
    bit fuzzy [SLICES][SETS];
    int last_touch [SLICES][SETS];
    int fuzzy_high [page_t];
    pme_settings settings;

    function new(pme_settings settings_handle);
      settings = settings_handle;
      clear(0);
    endfunction

    function void clear(int now);
      for (int s = 0; s < SLICES; s++) begin
        for (int set = 0; set < SETS; set++) begin
          fuzzy[s][set] = 1'b0;
          last_touch[s][set] = now;
          for (int w = 0; w < WAYS; w++) begin
            state[s][set][w] = WAY_INVALID;
            maybe[s][set][w] = 1'b0;
            low[s][set][w] = 0;
            high[s][set][w] = 0;
            tag[s][set][w] = '0;
          end
        end
      end
      fuzzy_high.delete();
    endfunction

    function int find(page_t page);
      int s;
      int set;
      s = page_slice(page);
      set = page_set(page);
      for (int w = 0; w < WAYS; w++) begin
        if (state[s][set][w] != WAY_INVALID && tag[s][set][w] == page[32:11]) begin
          return w;
        end
      end
      return -1;
    endfunction

    // bounds on the number of sweeps that passed a set in (from, to]
    function void sweeps(int from, int to, output int least, output int most);
      int interval;
      int start;
      interval = settings.new_value[REG_DECAY];
      least = 0;
      most = 0;
      if (interval == 0 && from >= settings.settle[REG_DECAY]) begin
        return;
      end
      if (interval == 0) begin
        interval = settings.old_value[REG_DECAY];
        if (interval == 0) begin
          return;
        end
      end
      if (to > settings.decay_first_low) begin
        start = (from > settings.decay_first_low) ? from : settings.decay_first_low;
        most = (to - start) / interval + 1;
      end
      if (to > settings.decay_first_high + SWEEP_CYCLES) begin
        start = (from > settings.decay_first_high) ? from : settings.decay_first_high;
        least = (to - start - SWEEP_CYCLES) / interval;
        if (least < 0) begin
          least = 0;
        end
      end
      if (settings.new_value[REG_DECAY] == 0 && to >= settings.settle[REG_DECAY]) begin
        least = 0;
      end
    endfunction

    function void decay(int s, int set, int now);
      int least;
      int most;
      sweeps(last_touch[s][set], now, least, most);
      last_touch[s][set] = now;
      if (most == 0) begin
        return;
      end
      for (int w = 0; w < WAYS; w++) begin
        if (state[s][set][w] == WAY_COUNTING) begin
          low[s][set][w] = (most >= 8) ? 0 : (low[s][set][w] >> most);
          high[s][set][w] = (least >= 8) ? 0 : (high[s][set][w] >> least);
        end
      end
      if (fuzzy[s][set] && least > 0) begin
        foreach (fuzzy_high[page]) begin
          if (page_slice(page) == s && page_set(page) == set) begin
            fuzzy_high[page] = (least >= 8) ? 0 : (fuzzy_high[page] >> least);
          end
        end
      end
    endfunction

    function void make_fuzzy(int s, int set);
      if (fuzzy[s][set]) begin
        return;
      end
      fuzzy[s][set] = 1'b1;
      for (int w = 0; w < WAYS; w++) begin
        if (state[s][set][w] != WAY_INVALID) begin
          fuzzy_high[make_page(s, set, tag[s][set][w])] = high[s][set][w];
        end
      end
    endfunction

    // one accepted record; returns NEVER, POSSIBLE or DEFINITE for reaching the threshold
    function int count(page_t page, int now, bit has_entry, bit entry_definite);
      int s;
      int set;
      int w;
      int victim;
      int threshold_low;
      int threshold_high;
      bit may;
      bit must;
      s = page_slice(page);
      set = page_set(page);
      decay(s, set, now);
      may = settings.may_count(now);
      must = settings.must_count(now);
      threshold_low = settings.low(REG_THRESHOLD, now);
      threshold_high = settings.high(REG_THRESHOLD, now);
      if (!may || (has_entry && entry_definite)) begin
        return NEVER;
      end

      // sets that lost exactness keep an upper bound per page
      if (fuzzy[s][set]) begin
        if (!fuzzy_high.exists(page)) begin
          fuzzy_high[page] = 0;
        end
        if (fuzzy_high[page] < 255) begin
          fuzzy_high[page]++;
        end
        w = find(page);
        if (w >= 0) begin
          high[s][set][w] = fuzzy_high[page];
          low[s][set][w] = 0;
        end
        return (settings.may_migrate(now) && fuzzy_high[page] >= threshold_low) ? POSSIBLE : NEVER;
      end

      w = find(page);
      if (w >= 0 && state[s][set][w] != WAY_COUNTING) begin
        return NEVER;
      end
      if (w < 0) begin
        victim = -1;

        // a way whose state may already have changed makes every allocation in its set uncertain
        for (int i = 0; i < WAYS; i++) begin
          if (maybe[s][set][i]) begin
            make_fuzzy(s, set);
            return count(page, now, has_entry, entry_definite);
          end
        end
        for (int i = 0; i < WAYS; i++) begin
          if (victim < 0 && state[s][set][i] == WAY_INVALID) begin
            victim = i;
          end
        end

        // the lowest count decides only when every candidate count is exact
        if (victim < 0) begin
          for (int i = 0; i < WAYS; i++) begin
            if (state[s][set][i] == WAY_COUNTING && (low[s][set][i] != high[s][set][i] || maybe[s][set][i])) begin
              make_fuzzy(s, set);
              return count(page, now, has_entry, entry_definite);
            end
          end
          for (int i = 0; i < WAYS; i++) begin
            if (state[s][set][i] == WAY_COUNTING && (victim < 0 || low[s][set][i] < low[s][set][victim])) begin
              victim = i;
            end
          end
        end
        if (victim < 0) begin
          return NEVER;
        end
        if (!must || has_entry) begin
          make_fuzzy(s, set);
          return count(page, now, has_entry, entry_definite);
        end
        state[s][set][victim] = WAY_COUNTING;
        maybe[s][set][victim] = 1'b0;
        tag[s][set][victim] = page[32:11];
        low[s][set][victim] = 1;
        high[s][set][victim] = 1;
        w = victim;
      end else begin
        if (high[s][set][w] < 255) begin
          high[s][set][w]++;
        end
        if (must && !has_entry && low[s][set][w] < 255) begin
          low[s][set][w]++;
        end
      end
      if (!settings.may_migrate(now) || high[s][set][w] < threshold_low) begin
        return NEVER;
      end
      if (settings.must_migrate(now) && low[s][set][w] >= threshold_high) begin
        return DEFINITE;
      end
      return POSSIBLE;
    endfunction

    function void set_state(page_t page, int new_state, int new_count);
      int s;
      int set;
      int w;
      s = page_slice(page);
      set = page_set(page);
      w = find(page);
      if (fuzzy[s][set]) begin
        if (new_state == WAY_INVALID) begin
          fuzzy_high.delete(page);
        end else if (new_state == WAY_COUNTING) begin
          fuzzy_high[page] = new_count;
        end
      end
      if (w < 0) begin
        return;
      end
      state[s][set][w] = new_state;
      maybe[s][set][w] = 1'b0;
      if (new_state == WAY_COUNTING) begin
        low[s][set][w] = 0;
        high[s][set][w] = new_count;
      end
    endfunction

    // the page may or may not have entered the table
    function void mark_maybe(page_t page);
      int w;
      w = find(page);
      if (w >= 0) begin
        maybe[page_slice(page)][page_set(page)][w] = 1'b1;
      end
    endfunction
  endclass

  // one page in the migration table, as its ports show it
  class pme_entry;
    page_t page;
    int slice;
    int state;
    bit definite;
    int eligible_time;
    int tracked_time;
    int frame;
    int reads [LINES];
    int present [LINES];
    int mark_bound [LINES];
    bit outstanding [LINES];
    int written [LINES];
    int uncredited [LINES];
    int uncredited_total;
    int last_credit;
    int pass0_next;
    int last_store [LINES];
    int store_times [LINES][$];
    int local_seen;
    int notices;
    int handshake;
    int retire_low;
    int retire_high;
    int accesses_after_copy;
    int writes;
    bit off_slot;
    int waiting_since;
    int passed_starts;
    int window_records;

    function new(page_t page_value, int now);
      page = page_value;
      slice = page_slice(page_value);
      state = ENTRY_ELIGIBLE;
      definite = 1'b0;
      eligible_time = now;
      tracked_time = -1;
      frame = -1;
      for (int l = 0; l < LINES; l++) begin
        reads[l] = 0;
        present[l] = -1;
        mark_bound[l] = 0;
        outstanding[l] = 1'b0;
        written[l] = 0;
        uncredited[l] = 0;
        last_store[l] = -1;
        store_times[l].delete();
      end
      uncredited_total = 0;
      last_credit = -1;
      pass0_next = 0;
      local_seen = -1;
      notices = 0;
      handshake = -1;
      retire_low = 0;
      retire_high = 0;
      accesses_after_copy = 0;
      writes = 0;
      off_slot = 1'b0;
      waiting_since = -1;
      passed_starts = 0;
      window_records = 0;
    endfunction

    function bit copy_idle();
      if (pass0_next != LINES || uncredited_total != 0) begin
        return 1'b0;
      end
      for (int l = 0; l < LINES; l++) begin
        if (outstanding[l]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function int max_reads();
      int result;
      result = 0;
      for (int l = 0; l < LINES; l++) begin
        if (reads[l] > result) begin
          result = reads[l];
        end
      end
      return result;
    endfunction

    function int total_reads();
      int result;
      result = 0;
      for (int l = 0; l < LINES; l++) begin
        result += reads[l];
      end
      return result;
    endfunction

    // a store that certainly saw its line copied after the line's last read was marked
    function int owed_line(int limit);
      for (int l = 0; l < LINES; l++) begin
        if (reads[l] > 0 && last_store[l] >= 0 && last_store[l] < limit && last_store[l] >= present[l] - 4) begin
          return l;
        end
      end
      return -1;
    endfunction

    // a store that may have seen its line copied after the line's last read was marked
    function bit redo_possible(int limit);
      for (int l = 0; l < LINES; l++) begin
        if (reads[l] > 0 && last_store[l] >= 0 && last_store[l] < limit && last_store[l] >= mark_bound[l]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction
  endclass

  // the engine as its ports show it: counters, table, memories and pool
  class pme_model;
    pme_settings settings;
    pme_counter_model counters;
    pme_entry entries [page_t];
    bit slot_busy [SLICES];
    page_t slot_page [SLICES];
    int slot_history [SLICES][$];
    int version_count;

    // peer memory keeps the release cycle of every store so a read sees only older ones
    int peer_release [line_key_t][$];
    int peer_version [line_key_t][$];
    int newest_version [line_key_t];
    beat_t local_memory [local_key_t];
    int frame_expect [bit [29:0]];

    // frames
    int pool [$];
    page_t frame_owner [int];
    page_t committed_frame [int];
    int frame_uncredited [int];

    int commits;
    int aborts;
    int clear_committed;
    int last_abort_passes;

    function new();
      settings = new();
      counters = new(settings);
      version_count = 0;
      commits = 0;
      aborts = 0;
      clear_committed = 0;
      last_abort_passes = 0;
      for (int s = 0; s < SLICES; s++) begin
        slot_busy[s] = 1'b0;
        slot_page[s] = '0;
      end
    endfunction

    // memories
    function int peer_version_before(page_t page, int line, int cycle);
      line_key_t key;
      key = line_key(page, line);
      if (!peer_release.exists(key)) begin
        return 0;
      end
      for (int i = peer_release[key].size() - 1; i >= 0; i--) begin
        if (peer_release[key][i] < cycle) begin
          return peer_version[key][i];
        end
      end
      return 0;
    endfunction

    function int newest(page_t page, int line);
      line_key_t key;
      key = line_key(page, line);
      return newest_version.exists(key) ? newest_version[key] : 0;
    endfunction

    function void peer_store(page_t page, int line, int cycle);
      line_key_t key;
      key = line_key(page, line);
      version_count++;
      peer_release[key].push_back(cycle);
      peer_version[key].push_back(version_count);
      newest_version[key] = version_count;
    endfunction

    function void local_store(page_t page, int line, int frame);
      line_key_t key;
      key = line_key(page, line);
      version_count++;
      newest_version[key] = version_count;
      local_memory[local_key(frame, line, 0)] = line_data(page, line, 0, version_count);
      local_memory[local_key(frame, line, 1)] = line_data(page, line, 1, version_count);
      frame_expect[{frame[23:0], line[5:0]}] = version_count;
    endfunction

    // entries
    function int alive_low(int s, int now);
      int result;
      result = 0;
      foreach (entries[page]) begin
        if (entries[page].slice == s) begin
          case (entries[page].state)
            ENTRY_ELIGIBLE: result += entries[page].definite ? 1 : 0;
            ENTRY_TRACKED: result += abort_possible(entries[page], now) ? 0 : 1;
            ENTRY_COMMITTED: result += 1;
            default: result += (now < entries[page].retire_low) ? 1 : 0;
          endcase
        end
      end
      return result;
    endfunction

    function int recent(int s, int now);
      int result;
      result = 0;
      foreach (entries[page]) begin
        if (entries[page].slice == s && entries[page].state == ENTRY_ELIGIBLE && entries[page].definite
            && entries[page].eligible_time > now - REORDER_WINDOW) begin
          result++;
        end
      end
      return result;
    endfunction

    function int alive_high(int s);
      int result;
      result = 0;
      foreach (entries[page]) begin
        if (entries[page].slice == s) begin
          result++;
        end
      end
      return result;
    endfunction

    // entries past their retire interval are gone whatever the verdicts showed
    function void expire(int now);
      page_t gone [$];
      foreach (entries[page]) begin
        if (entries[page].state == ENTRY_RETIRE && now >= entries[page].retire_high) begin
          gone.push_back(page);
        end
      end
      foreach (gone[i]) begin
        retire_free(entries[gone[i]]);
      end
    endfunction

    // an accepted record reaches the counters
    function void access(page_t page, int now);
      int reach;
      pme_entry entry;
      bit has_entry;
      bit certain;
      expire(now);
      has_entry = entries.exists(page);
      if (has_entry) begin
        entry = entries[page];
        if (entry.state == ENTRY_TRACKED && entry.copy_idle()) begin
          entry.accesses_after_copy++;
        end
      end
      certain = 1'b0;
      if (has_entry) begin
        certain = entry.state != ENTRY_ELIGIBLE || entry.definite;

        // inside its retire window the entry may be free already, so the record may count in a new way
        if (entry.state == ENTRY_RETIRE && now >= entry.retire_low) begin
          counters.make_fuzzy(page_slice(page), page_set(page));
          entry.window_records++;
          certain = 1'b0;
        end
      end
      reach = counters.count(page, now, has_entry, certain);
      if (reach == NEVER) begin
        return;
      end
      if (alive_high(page_slice(page)) < MIG_ENTRIES && reach == DEFINITE) begin
        if (!has_entry) begin
          entry = new(page, now);
          entries[page] = entry;
        end
        if (!entry.definite) begin
          entry.definite = 1'b1;
          entry.eligible_time = now;
          counters.set_state(page, WAY_MIGRATING, 0);
        end
      end else if (!has_entry && alive_low(page_slice(page), now) - recent(page_slice(page), now) < MIG_ENTRIES) begin
        entry = new(page, now);
        entries[page] = entry;
        counters.mark_maybe(page);

        // the banks count in their own order, so a page that reached the threshold earlier may lose the entry to this one
        foreach (entries[other]) begin
          if (entries[other].slice == page_slice(page) && entries[other].state == ENTRY_ELIGIBLE
              && entries[other].definite && entries[other].eligible_time > now - REORDER_WINDOW) begin
            entries[other].definite = 1'b0;
            counters.mark_maybe(other);
          end
        end
      end
    endfunction

    function bit commit_possible(pme_entry entry, int now);
      return entry.copy_idle() && entry.last_credit < now && entry.owed_line(now) < 0
             && entry.max_reads() <= settings.high(REG_REDO, now) + 1;
    endfunction

    function bit abort_possible(pme_entry entry, int now);
      return entry.state == ENTRY_TRACKED && entry.copy_idle() && entry.last_credit < now
             && entry.redo_possible(now)
             && entry.total_reads() - LINES >= settings.low(REG_REDO, now)
             && entry.max_reads() <= settings.high(REG_REDO, now) + 1;
    endfunction

    function void make_tracked(pme_entry entry, int now);
      if (entry.state != ENTRY_ELIGIBLE) begin
        return;
      end
      entry.state = ENTRY_TRACKED;
      entry.tracked_time = now;
      if (!entry.definite) begin
        entry.definite = 1'b1;
        counters.set_state(entry.page, WAY_MIGRATING, 0);
      end
    endfunction

    function void release_slot(pme_entry entry);
      if (slot_busy[entry.slice] && slot_page[entry.slice] == entry.page) begin
        slot_busy[entry.slice] = 1'b0;
      end
    endfunction

    function void commit(pme_entry entry, int now, string evidence);
      if (entry.state != ENTRY_TRACKED) begin
        return;
      end
      if (!commit_possible(entry, now)) begin
        if (!entry.copy_idle()) begin
          pme_log::error($sformatf("page %h commits (%s) limit every line was written and credited", entry.page, evidence));
        end else if (entry.owed_line(now) >= 0) begin
          pme_log::error($sformatf("page %h commits (%s) although line %0d was stored after its read at cycle %0d and not read again",
                                   entry.page, evidence, entry.owed_line(now), entry.present[entry.owed_line(now)]));
        end else begin
          pme_log::error($sformatf("page %h commits (%s) after %0d passes, more than the redo limit allows",
                                   entry.page, evidence, entry.max_reads()));
        end
      end
      entry.state = ENTRY_COMMITTED;
      entry.local_seen = now;
      counters.set_state(entry.page, WAY_MIGRATED, 0);
      release_slot(entry);
      if (entry.frame >= 0) begin
        frame_owner.delete(entry.frame);
        committed_frame[entry.frame] = entry.page;
      end
    endfunction

    function void abort(pme_entry entry, int now, string evidence);
      if (!abort_possible(entry, now)) begin
        pme_log::error($sformatf("page %h leaves the table (%s) without a commit, and no abort was due (idle %0d, redo possible %0d, reads %0d, passes %0d)",
                                 entry.page, evidence, entry.copy_idle(), entry.redo_possible(now), entry.total_reads(), entry.max_reads()));
      end
      aborts++;
      last_abort_passes = entry.max_reads();
      release_slot(entry);
      if (entry.frame >= 0) begin
        frame_owner.delete(entry.frame);
        pool.push_back(entry.frame);
      end
      counters.set_state(entry.page, WAY_COUNTING, entry.accesses_after_copy);
      entries.delete(entry.page);
    endfunction

    // once the engine is idle, a copied page with no notice and a possible redo has aborted
    function void settle_aborts(int now);
      pme_entry idle [$];
      foreach (entries[page]) begin
        if (entries[page].state == ENTRY_TRACKED && entries[page].notices == 0 && abort_possible(entries[page], now)) begin
          idle.push_back(entries[page]);
        end
      end
      foreach (idle[i]) begin
        abort(idle[i], now, "no notice once the engine went idle");
      end
    endfunction

    function void retire_free(pme_entry entry);
      counters.set_state(entry.page, WAY_INVALID, 0);
      if (entry.window_records > 0) begin
        counters.fuzzy_high[entry.page] = (entry.window_records > 255) ? 255 : entry.window_records;
      end
      entries.delete(entry.page);
    endfunction

    // data of a committed page in local memory
    function void check_frame(pme_entry entry, string when);
      int errors;
      errors = 0;
      for (int l = 0; l < LINES; l++) begin
        for (int b = 0; b < 2; b++) begin
          local_key_t key;
          beat_t expect_data;
          key = local_key(entry.frame, l, b);
          expect_data = line_data(entry.page, l, b, newest(entry.page, l));
          if (!local_memory.exists(key) || local_memory[key] !== expect_data) begin
            if (errors < 4) begin
              pme_log::error($sformatf("%s: page %h frame %h line %0d beat %0d in local memory is not the newest data (version %0d)",
                                       when, entry.page, entry.frame, l, b, newest(entry.page, l)));
            end
            errors++;
          end
        end
        frame_expect[{entry.frame[23:0], l[5:0]}] = newest(entry.page, l);
      end
    endfunction

    // local memory still holds every committed page as it was left
    function void check_committed_frames();
      foreach (committed_frame[frame]) begin
        for (int l = 0; l < LINES; l++) begin
          for (int b = 0; b < 2; b++) begin
            local_key_t key;
            key = local_key(frame, l, b);
            if (frame_expect.exists({frame[23:0], l[5:0]})) begin
              if (!local_memory.exists(key)
                  || local_memory[key] !== line_data(committed_frame[frame], l, b, frame_expect[{frame[23:0], l[5:0]}])) begin
                pme_log::error($sformatf("frame %h line %0d beat %0d of committed page %h was overwritten",
                                         frame, l, b, committed_frame[frame]));
              end
            end
          end
        end
      end
    endfunction

    // core reset: uncommitted entries go, committed ones stay unless the table is cleared too
    function void core_reset(int release_cycle, bit clear_table, int assert_cycle);
      page_t doomed [$];
      pool.delete();
      frame_owner.delete();
      counters.clear(release_cycle);
      settings.core_restart(release_cycle);
      for (int s = 0; s < SLICES; s++) begin
        slot_busy[s] = 1'b0;
        slot_history[s].delete();
      end
      foreach (entries[page]) begin
        pme_entry entry;
        entry = entries[page];
        if (entry.state == ENTRY_ELIGIBLE || entry.state == ENTRY_TRACKED || clear_table) begin
          doomed.push_back(page);
        end else if (entry.state == ENTRY_RETIRE && entry.retire_low <= assert_cycle) begin
          // its interval may have ended before the reset, so it may be free already
          entry.retire_low = assert_cycle;
          entry.retire_high = release_cycle + CLEAR_CYCLES + settings.high(REG_RETIRE, release_cycle) + RESTART_SLACK;
        end else if (entry.state == ENTRY_RETIRE) begin
          entry.retire_low = release_cycle + settings.low(REG_RETIRE, release_cycle);
          entry.retire_high = release_cycle + CLEAR_CYCLES + settings.high(REG_RETIRE, release_cycle) + RESTART_SLACK;
        end
      end
      foreach (doomed[i]) begin
        entries.delete(doomed[i]);
      end
      if (clear_table) begin
        clear_committed++;
      end
    endfunction
  endclass

endpackage
