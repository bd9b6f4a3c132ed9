`timescale 1ns/1ps
package pme_bench_pkg;
  import pme_ref_pkg::*;

  typedef struct packed {
    page_t page;
    logic [5:0] line;
    logic store;
  } record_t;

  // a record that the endpoint has offered; first and lane give the cycle and lane of its first
  // offer, which order the endpoint's queue after a core reset
  typedef struct {
    record_t record;
    logic [3:0] tag;
    int first;
    int lane;
  } held_t;

  // an edge named from the first edge of a core reset, such as e-2
  function automatic string reset_edge(int edge_number, int fall);
    if (edge_number >= fall) begin
      return $sformatf("e+%0d", edge_number - fall);
    end
    return $sformatf("e-%0d", fall - edge_number);
  endfunction

  function automatic bit offered_before(int first, int lane, int other_first, int other_lane);
    return first < other_first || first == other_first && lane < other_lane;
  endfunction

  // generator modes
  localparam int GEN_OFF = 0;
  localparam int GEN_UNIFORM = 1;
  localparam int GEN_HOT = 2;
  localparam int GEN_VIRUS = 3;

  // response orders
  localparam int ORDER_FIFO = 0;
  localparam int ORDER_RANDOM = 1;
  localparam int ORDER_EVEN_FIRST = 2;

  class pme_access_agent;
    pme_random random;
    record_t directed [2][$];
    held_t held [$];
    held_t in_flight [2][$];
    bit resetting;
    int withdraw_edge;
    bit valid [2];
    bit again [2];
    int first_offer [2];
    int first_lane [2];
    record_t current [2];
    logic [3:0] tag [2];
    int mode;
    int rate;
    int store_percent;
    int hot_percent;
    page_t hot [SLICES];
    bit hot_active [SLICES];
    int hot_line [SLICES];
    int hot_restart [SLICES];
    int hot_count [SLICES];
    int hot_burst;
    int next_slice;
    int next_bank [SLICES];
    int offered;

    function new(pme_random random_handle);
      random = random_handle;
      mode = GEN_OFF;
      rate = 100;
      store_percent = 25;
      hot_percent = 0;
      next_slice = 0;
      offered = 0;
      hot_burst = 0;
      resetting = 1'b0;
      withdraw_edge = 0;
      for (int i = 0; i < 2; i++) begin
        valid[i] = 1'b0;
        again[i] = 1'b0;
        first_offer[i] = 0;
        first_lane[i] = i;
        current[i] = '0;
        tag[i] = 4'd0;
      end
      for (int s = 0; s < SLICES; s++) begin
        hot[s] = '0;
        hot_active[s] = 1'b0;
        hot_line[s] = 0;
        hot_restart[s] = 0;
        hot_count[s] = 0;
        next_bank[s] = 0;
      end
    endfunction

    function void push(int lane, page_t page, int line, bit store);
      record_t record;
      record.page = page;
      record.line = line[5:0];
      record.store = store;
      directed[lane].push_back(record);
    endfunction

    function bit idle();
      return !valid[0] && !valid[1] && directed[0].size() == 0 && directed[1].size() == 0 && held.size() == 0;
    endfunction

    // one queue for every record kept across core resets, oldest first offer at the front
    function void keep(held_t entry);
      int index;
      index = held.size();
      while (index > 0 && offered_before(entry.first, entry.lane, held[index - 1].first, held[index - 1].lane)) begin
        index--;
      end
      held.insert(index, entry);
    endfunction

    // the record accepted longest ago on a lane has its verdict
    function void released(int lane);
      if (in_flight[lane].size() > 0) begin
        void'(in_flight[lane].pop_front());
      end
    endfunction

    // the record accepted longest ago on a lane had its verdict cleared by a core reset
    function void retry(int lane, record_t record, logic [3:0] record_tag);
      held_t entry;
      if (in_flight[lane].size() == 0 || in_flight[lane][0].record !== record || in_flight[lane][0].tag !== record_tag) begin
        pme_log::error($sformatf("bench: lane %0d lost track of the record of page %h tag %h", lane, record.page, record_tag));
        return;
      end
      entry = in_flight[lane].pop_front();
      keep(entry);
    endfunction

    function void withdraw();
      held_t entry;
      for (int lane = 0; lane < 2; lane++) begin
        if (valid[lane]) begin
          entry.record = current[lane];
          entry.tag = tag[lane];
          entry.first = first_offer[lane];
          entry.lane = first_lane[lane];
          keep(entry);
          valid[lane] = 1'b0;
          again[lane] = 1'b0;
        end
      end
    endfunction

    function bit pending(page_t page);
      foreach (held[k]) begin
        if (held[k].record.page == page) begin
          return 1'b1;
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (valid[i] && current[i].page == page) begin
          return 1'b1;
        end
        for (int k = 0; k < directed[i].size(); k++) begin
          if (directed[i][k].page == page) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    function void new_hot(int s, int now);
      hot[s] = make_page(s, random.below(SETS), random.next());
      hot_active[s] = 1'b1;
      hot_line[s] = 0;
      hot_count[s] = 0;
    endfunction

    // the MMU has the notice, so the page is no longer accessed through the engine
    function void page_remapped(page_t page, int now);
      int s;
      s = page_slice(page);
      if (hot_active[s] && hot[s] == page) begin
        hot_active[s] = 1'b0;
        hot_restart[s] = now + 16;
      end
    endfunction

    function record_t generate_record(int lane, int now);
      record_t record;
      int s;
      int set;
      bit take_hot;
      take_hot = random.chance(hot_percent);
      record.line = random.below(LINES);
      record.store = random.chance(store_percent);
      case (mode)
        GEN_VIRUS: begin
          s = next_slice;
          next_slice = (next_slice + 1) % SLICES;
          if (hot_active[s] && take_hot) begin
            record.page = hot[s];
            record.line = hot_line[s];
            record.store = 1'b0;
            hot_line[s] = (hot_line[s] + 1) % LINES;
            hot_count[s]++;

            // a burst that reaches the threshold, then the next page, so that every slot has a page waiting
            if (hot_burst > 0 && hot_count[s] >= hot_burst) begin
              new_hot(s, now);
            end
          end else begin
            set = random.below(SETS / 2) * 2 + next_bank[s];
            next_bank[s] = 1 - next_bank[s];
            record.page = make_page(s, set, random.next());
          end
        end
        GEN_HOT: begin
          s = random.below(SLICES);
          if (hot_active[s] && take_hot) begin
            record.page = hot[s];
          end else begin
            record.page = random.page();
          end
        end
        default: record.page = random.page();
      endcase
      return record;
    endfunction

    // called once a cycle after the monitor saw which lanes transferred
    function void step(bit taken0, bit taken1, bit core_reset, int now);
      bit taken [2];
      bit offer [2];
      held_t entry;
      taken[0] = taken0;
      taken[1] = taken1;
      offer[0] = random.chance(rate);
      offer[1] = random.chance(rate);
      for (int s = 0; s < SLICES; s++) begin
        if ((mode == GEN_HOT || mode == GEN_VIRUS) && !hot_active[s] && hot_restart[s] != 0 && now >= hot_restart[s]) begin
          hot_restart[s] = 0;
          new_hot(s, now);
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (taken[i]) begin
          entry.record = current[i];
          entry.tag = tag[i];
          entry.first = first_offer[i];
          entry.lane = first_lane[i];
          in_flight[i].push_back(entry);
          valid[i] = 1'b0;
          again[i] = 1'b0;
        end
      end

      // the lanes go on offering for a few edges after rst_core_n falls, and are then withdrawn
      // together and stay empty until it rises
      if (core_reset && now >= withdraw_edge) begin
        if (!resetting) begin
          withdraw();
        end
        resetting = 1'b1;
        return;
      end
      resetting = 1'b0;

      // kept records go ahead of new ones, oldest on lane 0
      for (int i = 0; i < 2; i++) begin
        if (!valid[i]) begin
          if (held.size() > 0) begin
            current[i] = held[0].record;
            tag[i] = held[0].tag;
            first_offer[i] = held[0].first;
            first_lane[i] = held[0].lane;
            void'(held.pop_front());
            valid[i] = 1'b1;
            again[i] = 1'b1;
          end else if (directed[i].size() > 0) begin
            current[i] = directed[i].pop_front();
            valid[i] = 1'b1;
          end else if (mode != GEN_OFF && offer[i]) begin
            current[i] = generate_record(i, now);
            valid[i] = 1'b1;
          end
          if (valid[i] && !again[i]) begin
            tag[i] = tag[i] + 4'd1;
            first_offer[i] = now;
            first_lane[i] = i;
            offered++;
          end
        end
      end
    endfunction
  endclass

  class pme_link_read;
    page_t page;
    int line;
    int tag;
    int present;
    int take;
    int due;
    beat_t data [2];
    bit stale;
  endclass

  class pme_link_agent;
    pme_random random;
    int ready_percent;
    bit hold_ready;
    int latency_min;
    int latency_max;
    int order;
    int batch;
    int gap_percent;
    int beat_gap_percent;
    bit stop_responses;
    pme_link_read waiting [$];
    pme_link_read active;
    int beat;
    bit req_ready;
    bit rsp_valid;
    logic [7:0] rsp_tag;
    logic rsp_beat;
    beat_t rsp_data;
    int responses;
    int first_beat;
    int last_beat;
    int last_take;
    bit releasing;

    function new(pme_random random_handle);
      random = random_handle;
      ready_percent = 100;
      hold_ready = 1'b0;
      latency_min = 8;
      latency_max = 8;
      order = ORDER_FIFO;
      batch = 64;
      gap_percent = 0;
      beat_gap_percent = 0;
      stop_responses = 1'b0;
      active = null;
      beat = 0;
      req_ready = 1'b0;
      rsp_valid = 1'b0;
      rsp_tag = '0;
      rsp_beat = 1'b0;
      rsp_data = '0;
      responses = 0;
      first_beat = -1;
      last_beat = -1;
      last_take = 0;
      releasing = 1'b0;
    endfunction

    function void take(pme_link_read read, int now);
      read.take = now;
      read.due = now + latency_min + random.below(latency_max - latency_min + 1);
      waiting.push_back(read);
      last_take = now;
    endfunction

    // a response that answers no read; stale, so the scoreboard stages nothing for it
    function void inject(logic [7:0] tag, beat_t data, int now);
      pme_link_read read;
      read = new();
      read.page = '0;
      read.line = tag[5:0];
      read.tag = tag;
      read.present = now;
      read.take = now;
      read.due = now;
      read.data[0] = data;
      read.data[1] = ~data;
      read.stale = 1'b1;
      waiting.push_front(read);
    endfunction

    function int outstanding();
      return waiting.size() + ((active != null) ? 1 : 0);
    endfunction

    function bit stale_pending();
      foreach (waiting[i]) begin
        if (waiting[i].stale) begin
          return 1'b1;
        end
      end
      if (active == null) begin
        return 1'b0;
      end
      return active.stale;
    endfunction

    function void mark_stale();
      foreach (waiting[i]) begin
        waiting[i].stale = 1'b1;
      end
      if (active != null) begin
        active.stale = 1'b1;
      end
    endfunction

    function int choose(int now);
      int ready_count;
      int pick;
      int even;
      ready_count = 0;
      foreach (waiting[i]) begin
        if (waiting[i].due <= now) begin
          ready_count++;
        end
      end
      if (ready_count == 0) begin
        return -1;
      end
      case (order)
        ORDER_RANDOM: begin
          pick = random.below(ready_count);
          foreach (waiting[i]) begin
            if (waiting[i].due <= now) begin
              if (pick == 0) begin
                return i;
              end
              pick--;
            end
          end
        end
        ORDER_EVEN_FIRST: begin
          // hold a page's reads until the batch is in, then even lines first
          if (!releasing && ready_count < batch && !waiting[0].stale && now - last_take < 32) begin
            return -1;
          end
          releasing = 1'b1;
          even = -1;
          foreach (waiting[i]) begin
            if (even < 0 && waiting[i].due <= now && waiting[i].line % 2 == 0) begin
              even = i;
            end
          end
          if (even >= 0) begin
            return even;
          end
          foreach (waiting[i]) begin
            if (waiting[i].due <= now) begin
              return i;
            end
          end
        end
        default: begin
          if (waiting[0].due <= now) begin
            return 0;
          end
        end
      endcase
      return -1;
    endfunction

    // the queue is rebuilt rather than deleted from, which keeps the taken handle intact in every simulator
    function void take_waiting(int index);
      pme_link_read rest [$];
      foreach (waiting[i]) begin
        if (i == index) begin
          active = waiting[i];
        end else begin
          rest.push_back(waiting[i]);
        end
      end
      waiting = rest;
      if (waiting.size() == 0) begin
        releasing = 1'b0;
      end
    endfunction

    // called once a cycle after the monitor; rsp_taken is the last cycle's transfer
    function void step(bit rsp_taken, int now);
      int index;
      bit line_done;
      bit gap;
      bit beat_gap;
      bit ready_draw;
      line_done = 1'b0;
      if (rsp_taken) begin
        responses++;
        if (first_beat < 0) begin
          first_beat = now;
        end
        last_beat = now;
        line_done = beat != 0;
        beat = line_done ? 0 : 1;
        rsp_valid = 1'b0;
      end
      if (line_done) begin
        active = null;
      end
      // conditions are nested so that no random draw depends on operand order
      gap = random.chance(gap_percent);
      beat_gap = random.chance(beat_gap_percent);
      if (!rsp_valid) begin
        if (active == null) begin
          if (!stop_responses && !gap) begin
            index = choose(now);
            if (index >= 0) begin
              take_waiting(index);
              beat = 0;
            end
          end
        end
        if (active != null) begin
          if (beat == 0 || !beat_gap) begin
            rsp_valid = 1'b1;
            rsp_tag = active.tag[7:0];
            rsp_beat = beat[0];
            rsp_data = active.data[beat];
          end
        end
      end
      ready_draw = random.chance(ready_percent);
      req_ready = !hold_ready && ready_draw;
    endfunction
  endclass

  class pme_local_agent;
    pme_random random;
    int latency_min;
    int latency_max;
    bit hold;
    int due [$];
    bit credit;
    int last_due;

    function new(pme_random random_handle);
      random = random_handle;
      latency_min = 3;
      latency_max = 3;
      hold = 1'b0;
      credit = 1'b0;
      last_due = 0;
    endfunction

    // credits return in write order
    function void write(int now);
      int when;
      when = now + latency_min + random.below(latency_max - latency_min + 1);
      if (when < last_due) begin
        when = last_due;
      end
      last_due = when;
      due.push_back(when);
    endfunction

    function void step(int now);
      credit = 1'b0;
      if (!hold && due.size() > 0 && due[0] <= now) begin
        void'(due.pop_front());
        credit = 1'b1;
      end
    endfunction
  endclass

  class pme_mmu_agent;
    pme_random random;
    int latency_min;
    int latency_max;
    bit hold;
    int due;
    bit ready;

    function new(pme_random random_handle);
      random = random_handle;
      latency_min = 2;
      latency_max = 2;
      hold = 1'b0;
      due = -1;
      ready = 1'b0;
    endfunction

    function void step(bit remap_valid, bit taken, bit page_pending, int now);
      if (taken || !remap_valid) begin
        due = -1;
      end
      if (remap_valid && !taken && due < 0) begin
        due = now + latency_min + random.below(latency_max - latency_min + 1);
      end
      ready = remap_valid && !taken && !hold && due >= 0 && now >= due && !page_pending;
    endfunction
  endclass

  typedef struct {
    int accepted;
    page_t page;
    int line;
    bit store;
    logic [3:0] tag;
    int first;
    int first_lane;
    bit cleared;
  } expect_t;

  typedef struct {
    page_t page;
    int line;
    bit stale;
    bit owned;
  } credit_t;

  // a record that the endpoint keeps across a core reset, by its first offer
  typedef struct {
    record_t record;
    logic [3:0] tag;
    int first;
    int lane;
  } owed_t;

  class pme_scoreboard;
    pme_model model;
    pme_access_agent access;
    pme_link_agent link;
    pme_local_agent local_memory;
    pme_mmu_agent mmu;

    expect_t expected [2][$];
    int worst_latency;
    int verdicts;
    int accepted;
    int accepted_window;
    int retries;

    // records kept across core resets, and what each lane offered at the last edge
    owed_t owed [$];
    int withdrawn;
    bit standing [2];
    record_t standing_record [2];
    logic [3:0] standing_tag [2];
    int standing_since [2];

    // the edge at which rst_core_n is first seen low, and the lanes' withdrawal in that reset
    int fall_edge;
    bit lanes_in_reset;
    bit withdraw_window;
    int withdrawal_edge;
    bit offered_last [2];
    bit withdrawal_reported;

    // resets
    bit started;
    bit in_reset;
    int reset_assert;
    int reset_release;
    bit apb_low_in_reset;
    int quiet_from;
    int quiet_to;
    int clear_to;
    bit bist_busy;

    // link and local memory
    bit req_prev_valid;
    bit req_prev_taken;
    page_t req_page;
    logic [5:0] req_line;
    logic [7:0] req_tag;
    pme_link_read req_read;
    beat_t staged [SLICES][LINES][2];
    bit staged_valid [SLICES][LINES][2];
    int engine_outstanding;
    credit_t credits [$];
    int local_writes;
    int first_write;
    int last_write;
    int link_reads;

    // remap
    bit remap_prev_valid;
    bit remap_prev_taken;
    page_t remap_page;
    logic [23:0] remap_frame;
    int notices;
    int handshakes;
    page_t remapped [$];

    function new(pme_model model_handle, pme_access_agent access_handle, pme_link_agent link_handle,
                 pme_local_agent local_handle, pme_mmu_agent mmu_handle);
      model = model_handle;
      access = access_handle;
      link = link_handle;
      local_memory = local_handle;
      mmu = mmu_handle;
      worst_latency = 0;
      verdicts = 0;
      accepted = 0;
      accepted_window = 0;
      retries = 0;
      withdrawn = 0;
      for (int i = 0; i < 2; i++) begin
        standing[i] = 1'b0;
        standing_record[i] = '0;
        standing_tag[i] = '0;
        standing_since[i] = 0;
        offered_last[i] = 1'b0;
      end
      fall_edge = -1;
      lanes_in_reset = 1'b0;
      withdraw_window = 1'b0;
      withdrawal_edge = -1;
      withdrawal_reported = 1'b0;
      started = 1'b0;
      in_reset = 1'b0;
      reset_assert = 0;
      reset_release = 0;
      apb_low_in_reset = 1'b0;
      quiet_from = 0;
      quiet_to = 0;
      clear_to = 0;
      bist_busy = 1'b0;
      req_prev_valid = 1'b0;
      req_prev_taken = 1'b0;
      req_page = '0;
      req_line = '0;
      req_tag = '0;
      req_read = null;
      engine_outstanding = 0;
      local_writes = 0;
      first_write = -1;
      last_write = -1;
      link_reads = 0;
      remap_prev_valid = 1'b0;
      remap_prev_taken = 1'b0;
      remap_page = '0;
      remap_frame = '0;
      notices = 0;
      handshakes = 0;
      for (int s = 0; s < SLICES; s++) begin
        for (int l = 0; l < LINES; l++) begin
          for (int b = 0; b < 2; b++) begin
            staged[s][l][b] = '0;
            staged_valid[s][l][b] = 1'b0;
          end
        end
      end
    endfunction

    function bit judging(int now);
      return started && !(in_reset && now < reset_assert + 8);
    endfunction

    function bit quiet(int now);
      return now >= quiet_from && now < quiet_to;
    endfunction

    // resets, sampled at the pins
    function void resets(logic core_n, logic apb_n, int now);
      if (core_n !== 1'b1 && !in_reset) begin
        in_reset = 1'b1;
        reset_assert = now;
        apb_low_in_reset = 1'b0;
        quiet_from = now + 8;
        quiet_to = 32'h7fffffff;
        // the verdict cut: records accepted from edge e - 2 on get no verdict
        for (int i = 0; i < 2; i++) begin
          for (int k = 0; k < expected[i].size(); k++) begin
            if (expected[i][k].accepted >= fall_edge - 2) begin
              expected[i][k].cleared = 1'b1;
            end
          end
        end
        link.mark_stale();
        foreach (credits[i]) begin
          credits[i].stale = 1'b1;
        end
        engine_outstanding = 0;
        if (req_read != null) begin
          req_read.stale = 1'b1;
        end
        remap_prev_valid = 1'b0;
      end
      if (in_reset && apb_n !== 1'b1) begin
        apb_low_in_reset = 1'b1;
      end
      if (core_n === 1'b1 && in_reset) begin
        in_reset = 1'b0;
        reset_release = now;
        quiet_to = now + DRAIN_CYCLES;
        clear_to = now + CLEAR_CYCLES;
        for (int i = 0; i < 2; i++) begin
          while (expected[i].size() > 0 && expected[i][0].cleared) begin
            offer_again(i, expected[i].pop_front());
          end
        end
        model.expire(reset_assert);
        model.core_reset(now, apb_low_in_reset, reset_assert);
        model.commits = 0;
        model.aborts = 0;
        for (int s = 0; s < SLICES; s++) begin
          for (int l = 0; l < LINES; l++) begin
            staged_valid[s][l][0] = 1'b0;
            staged_valid[s][l][1] = 1'b0;
          end
        end
        if (!started) begin
          started = 1'b1;
        end
      end
      if (started && !in_reset && now == reset_release + DRAIN_CYCLES - 16) begin
        if (link.stale_pending()) begin
          pme_log::error("link model still holds a read from before the core reset at the end of the drain interval");
        end
        foreach (credits[i]) begin
          if (credits[i].stale) begin
            pme_log::error("local memory model still owes a credit from before the core reset at the end of the drain interval");
            break;
          end
        end
      end
    endfunction

    // levels that the interface fixes while the core is in reset or clearing
    function void levels(logic ready0, logic ready1, logic verdict0, logic verdict1, logic req_valid,
                         logic rsp_ready, logic wr_valid, logic remap_valid, logic bist_done, int now);
      if (started && in_reset && now >= fall_edge + 4 && (ready0 !== 1'b0 || ready1 !== 1'b0)) begin
        pme_log::error($sformatf("access ready %b%b at edge %s of the core reset, low from e+4 on",
                                 ready0, ready1, reset_edge(now, fall_edge)));
      end
      if (withdraw_window && now >= fall_edge + 4 && ready0 === 1'b1) begin
        withdraw_window = 1'b0;
      end
      if (!judging(now)) begin
        return;
      end
      if ($isunknown({ready0, ready1, verdict0, verdict1, req_valid, rsp_ready, wr_valid, remap_valid})) begin
        pme_log::error($sformatf("control output unknown: ready %b%b verdict %b%b link_req %b link_rsp_ready %b local_wr %b remap %b",
                                 ready0, ready1, verdict0, verdict1, req_valid, rsp_ready, wr_valid, remap_valid));
      end
      if (ready0 !== ready1) begin
        pme_log::error("access0_ready and access1_ready differ");
      end
      if (in_reset) begin
        if (ready0 || remap_valid || rsp_ready || verdict0 || verdict1) begin
          pme_log::error($sformatf("core in reset: ready %b remap_valid %b link_rsp_ready %b verdicts %b%b",
                                   ready0, remap_valid, rsp_ready, verdict0, verdict1));
        end
      end else begin
        if (now < clear_to && ready0) begin
          pme_log::error($sformatf("access ready %0d cycles after the core reset, before the counter SRAMs are cleared",
                                   now - reset_release));
        end
        if (now >= reset_release + 8 && rsp_ready !== 1'b1) begin
          pme_log::error("link_rsp_ready low outside a core reset");
        end
      end
      if (bist_busy && bist_done === 1'b1) begin
        bist_busy = 1'b0;
      end
      if (bist_busy && ready0) begin
        pme_log::error("access ready while the BIST runs");
      end
      if (quiet(now) && (req_valid || wr_valid)) begin
        pme_log::error($sformatf("link read or local write %0d cycles after the core reset, inside the drain interval",
                                 now - reset_release));
      end
    endfunction

    // accepted records, lane 0 first
    function void accept(int lane, page_t page, logic [5:0] line, logic store, logic [3:0] tag, int now);
      expect_t record;
      owed_t kept;
      if ($isunknown({page, line, store, tag})) begin
        pme_log::error("bench drove an unknown access");
      end
      record.accepted = now;
      record.page = page;
      record.line = line;
      record.store = store;
      record.tag = tag;
      record.first = standing_since[lane];
      record.first_lane = lane;
      if (check_order(lane, page, line, store, tag, kept)) begin
        record.first = kept.first;
        record.first_lane = kept.lane;
      end
      record.cleared = in_reset;
      expected[lane].push_back(record);
      accepted++;
      accepted_window++;
      model.access(page, now);
    endfunction

    function void owe(owed_t entry);
      int index;
      index = owed.size();
      while (index > 0 && offered_before(entry.first, entry.lane, owed[index - 1].first, owed[index - 1].lane)) begin
        index--;
      end
      owed.insert(index, entry);
    endfunction

    // the endpoint keeps an access without a verdict and offers it again
    function void offer_again(int lane, expect_t record);
      record_t access_record;
      owed_t entry;
      access_record.page = record.page;
      access_record.line = record.line;
      access_record.store = record.store;
      access.retry(lane, access_record, record.tag);
      retries++;
      entry.record = access_record;
      entry.tag = record.tag;
      entry.first = record.first;
      entry.lane = record.first_lane;
      owe(entry);
    endfunction

    // a record that leaves its lane without a transfer has been withdrawn and is kept by its first
    // offer. Both lanes must be withdrawn at one edge before rst_core_n rises and stay empty from
    // then on, and outside a core reset a record may leave only until access0_ready is next high.
    function void watch(int lane, logic core_n, logic valid, page_t page, logic [5:0] line, logic store,
                        logic [3:0] tag, bit taken, int now);
      record_t record;
      bit same;
      owed_t entry;
      if (lane == 0) begin
        if (core_n !== 1'b1 && !lanes_in_reset) begin
          lanes_in_reset = 1'b1;
          withdraw_window = 1'b1;
          withdrawal_edge = -1;
          withdrawal_reported = 1'b0;
        end else if (core_n === 1'b1 && lanes_in_reset) begin
          lanes_in_reset = 1'b0;
          if ((offered_last[0] || offered_last[1]) && !withdrawal_reported) begin
            pme_log::error($sformatf("lanes %b%b still offer at edge %s, the last of the core reset",
                                     offered_last[1], offered_last[0], reset_edge(now - 1, fall_edge)));
          end
        end
      end
      record.page = page;
      record.line = line;
      record.store = store;
      same = valid === 1'b1 && standing[lane] && record === standing_record[lane] && tag === standing_tag[lane];
      if (standing[lane] && !same) begin
        if (valid === 1'b1) begin
          pme_log::error($sformatf("lane %0d changed its record without a transfer (page %h line %0d)", lane, page, line));
        end
        if (!withdraw_window) begin
          pme_log::error($sformatf("lane %0d withdrew page %h line %0d outside a core reset",
                                   lane, standing_record[lane].page, standing_record[lane].line));
        end else if (lanes_in_reset && withdrawal_edge < 0) begin
          withdrawal_edge = now;
        end
        if (find_owed(standing_record[lane], standing_tag[lane]) < 0) begin
          entry.record = standing_record[lane];
          entry.tag = standing_tag[lane];
          entry.first = standing_since[lane];
          entry.lane = lane;
          owe(entry);
        end
        withdrawn++;
      end
      if (lanes_in_reset && withdrawal_edge >= 0 && valid !== 1'b0 && !withdrawal_reported) begin
        pme_log::error($sformatf("lane %0d offers at edge %s of the core reset, after the lanes were withdrawn at %s",
                                 lane, reset_edge(now, fall_edge), reset_edge(withdrawal_edge, fall_edge)));
        withdrawal_reported = 1'b1;
      end
      if (valid === 1'b1 && !same) begin
        standing_since[lane] = now;
      end
      offered_last[lane] = valid !== 1'b0;
      standing[lane] = valid === 1'b1 && !taken;
      standing_record[lane] = record;
      standing_tag[lane] = tag;
    endfunction

    function int find_owed(record_t record, logic [3:0] tag);
      foreach (owed[k]) begin
        if (owed[k].record === record && owed[k].tag === tag) begin
          return k;
        end
      end
      return -1;
    endfunction

    // kept records are taken before any other and in the order of their first offer, so that
    // stores to one line keep their order across core resets
    function bit check_order(int lane, page_t page, logic [5:0] line, logic store, logic [3:0] tag, output owed_t kept);
      record_t record;
      int index;
      kept = '{default: 0};
      if (owed.size() == 0) begin
        return 1'b0;
      end
      record.page = page;
      record.line = line;
      record.store = store;
      index = find_owed(record, tag);
      if (index < 0) begin
        pme_log::error($sformatf("lane %0d took page %h line %0d, never offered before, ahead of %0d kept records (page %h line %0d first)",
                                 lane, page, line, owed.size(), owed[0].record.page, owed[0].record.line));
        return 1'b0;
      end
      if (index > 0) begin
        pme_log::error($sformatf("lane %0d took page %h line %0d ahead of page %h line %0d, which was offered earlier (cycle %0d, not %0d)",
                                 lane, page, line, owed[0].record.page, owed[0].record.line, owed[0].first, owed[index].first));
      end
      kept = owed[index];
      owed.delete(index);
      return 1'b1;
    endfunction

    // an access to the page is still held by the endpoint for its verdict
    function bit awaiting(page_t page);
      for (int i = 0; i < 2; i++) begin
        for (int k = 0; k < expected[i].size(); k++) begin
          if (expected[i][k].page == page) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // verdicts still on the ports in the first cycles of a core reset release their accesses too
    function void verdict(int lane, logic valid, logic [1:0] code, logic [3:0] tag, logic [23:0] frame, int now,
                          ref logic [1:0] other_code, ref page_t other_page, ref bit other_valid);
      expect_t record;
      int latency;
      if (!started) begin
        return;
      end
      if (valid === 1'b1) begin
        if (expected[lane].size() == 0) begin
          pme_log::error($sformatf("verdict on lane %0d with no access waiting for one", lane));
          return;
        end
        record = expected[lane].pop_front();
        access.released(lane);
        latency = now - record.accepted - 1;
        verdicts++;
        if (record.cleared) begin
          pme_log::error($sformatf("lane %0d verdict for the record accepted at edge %s of the core reset, after the cut at e-3",
                                   lane, reset_edge(record.accepted, fall_edge)));
        end else if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (latency != VERDICT_LATENCY) begin
          pme_log::error($sformatf("lane %0d verdict %0d cycles after its access, not %0d", lane, latency, VERDICT_LATENCY));
        end
        if (tag !== record.tag) begin
          pme_log::error($sformatf("lane %0d verdict tag %h, access tag %h (page %h)", lane, tag, record.tag, record.page));
        end
        if ($isunknown({code, frame})) begin
          pme_log::error($sformatf("lane %0d verdict unknown: code %b frame %h", lane, code, frame));
          return;
        end
        if (lane == 1 && other_valid && other_page == record.page && other_code != code) begin
          pme_log::error($sformatf("page %h gets codes %0d and %0d in one stage-3 cycle", record.page, other_code, code));
        end
        other_code = code;
        other_page = record.page;
        other_valid = 1'b1;
        judge(record, code, frame, now);
      end
      while (expected[lane].size() > 0 && expected[lane][0].accepted + VERDICT_LATENCY + 3 < now) begin
        record = expected[lane].pop_front();
        if (!record.cleared) begin
          access.released(lane);
          pme_log::error($sformatf("lane %0d access of page %h accepted at cycle %0d has no verdict (edge %s of the last core reset)",
                                   lane, record.page, record.accepted, reset_edge(record.accepted, fall_edge)));
        end else begin
          offer_again(lane, record);
        end
      end
    endfunction

    function void judge(expect_t record, logic [1:0] code, logic [23:0] frame, int now);
      pme_entry entry;
      int lookup;
      lookup = record.accepted + 3;
      entry = model.entries.exists(record.page) ? model.entries[record.page] : null;
      if (code == 2'd3) begin
        pme_log::error($sformatf("verdict code 3 for page %h", record.page));
      end
      if (code != CODE_LOCAL && frame != 0) begin
        pme_log::error($sformatf("verdict code %0d for page %h carries frame %h", code, record.page, frame));
      end
      if (entry == null) begin
        if (code != CODE_PEER) begin
          pme_log::error($sformatf("code %0d for page %h, which never reached the threshold", code, record.page));
        end
      end else begin
        case (entry.state)
          ENTRY_ELIGIBLE: begin
            if (code == CODE_TRACKED) begin
              if (lookup <= entry.eligible_time + 3) begin
                pme_log::error($sformatf("page %h tracked at the lookup of the access that reached the threshold", record.page));
              end
              model.make_tracked(entry, lookup);
              entry.waiting_since = lookup;
            end else if (code == CODE_LOCAL) begin
              pme_log::error($sformatf("local verdict for page %h, which was never copied", record.page));
            end else if (entry.definite && lookup > entry.eligible_time + ALLOCATE_BOUND) begin
              pme_log::error($sformatf("page %h reached the threshold at cycle %0d and is still not in the table",
                                       record.page, entry.eligible_time));
              entry.definite = 1'b0;
            end
          end
          ENTRY_TRACKED: begin
            if (code == CODE_TRACKED && entry.waiting_since < 0 && entry.pass0_next == 0) begin
              entry.waiting_since = lookup;
            end
            if (code == CODE_LOCAL) begin
              model.commit(entry, lookup, "local verdict");
            end else if (code == CODE_PEER) begin
              model.abort(entry, lookup, "peer verdict");
              entry = null;
            end
          end
          ENTRY_COMMITTED: begin
            if (code != CODE_LOCAL) begin
              pme_log::error($sformatf("code %0d for committed page %h", code, record.page));
            end
          end
          default: begin
            if (lookup < entry.retire_low && code != CODE_LOCAL) begin
              pme_log::error($sformatf("code %0d for page %h %0d cycles into its retire interval", code, record.page,
                                       lookup - entry.handshake));
            end else if (lookup >= entry.retire_high && code != CODE_PEER) begin
              pme_log::error($sformatf("code %0d for page %h %0d cycles after its notice was taken, past the retire interval",
                                       code, record.page, lookup - entry.handshake));
            end
            if (code == CODE_PEER) begin
              model.retire_free(entry);
              entry = null;
            end
          end
        endcase
      end
      if (entry != null && code == CODE_LOCAL) begin
        if (entry.state >= ENTRY_COMMITTED && frame != entry.frame[23:0]) begin
          pme_log::error($sformatf("local verdict for page %h carries frame %h, the page was copied to %h", record.page, frame, entry.frame));
        end
      end

      // stores follow the verdict
      if (record.store) begin
        if (code == CODE_LOCAL) begin
          if (entry != null) begin
            if (entry.frame >= 0) begin
              model.local_store(record.page, record.line, entry.frame);
            end
          end
        end else begin
          model.peer_store(record.page, record.line, now);
          if (entry != null) begin
            if (entry.state == ENTRY_TRACKED) begin
              entry.last_store[record.line] = lookup;
              entry.store_times[record.line].push_back(lookup);
            end
          end
        end
      end
    endfunction

    // a slot moves to a new page only once its last page committed or aborted
    function void finish_slot(int s, int now);
      pme_entry old;
      bit can_commit;
      bit can_abort;
      if (!slot_busy_page(s)) begin
        return;
      end
      old = model.entries[model.slot_page[s]];
      if (old.state != ENTRY_TRACKED) begin
        model.slot_busy[s] = 1'b0;
        return;
      end
      can_commit = model.commit_possible(old, now - 4);
      can_abort = model.abort_possible(old, now - 4);
      if (can_commit && !can_abort) begin
        model.commit(old, now - 4, "next page in its slot");
      end else if (can_abort && !can_commit) begin
        model.abort(old, now - 4, "next page in its slot");
      end else if (can_abort && can_commit) begin
        old.off_slot = 1'b1;
        model.slot_busy[s] = 1'b0;
      end else begin
        pme_log::error($sformatf("slot %0d reads a new page while page %h is still copying", s, old.page));
        model.slot_busy[s] = 1'b0;
      end
    endfunction

    // waiting entries take the slot in turn, so a page seen waiting lets at most one start through
    // for every other entry, plus one that was already on its way to the link
    function void passed_by(pme_entry starting, int now);
      foreach (model.entries[page]) begin
        pme_entry entry;
        entry = model.entries[page];
        if (entry != starting && entry.slice == starting.slice && entry.state == ENTRY_TRACKED
            && entry.pass0_next == 0 && entry.waiting_since >= 0 && entry.waiting_since < now) begin
          entry.passed_starts++;
          if (entry.passed_starts == MIG_ENTRIES + 1) begin
            pme_log::error($sformatf("page %h, in the table since cycle %0d, has waited through %0d starts of other pages of slice %0d",
                                     page, entry.waiting_since, entry.passed_starts, entry.slice));
          end
        end
      end
    endfunction

    function bit slot_busy_page(int s);
      return model.slot_busy[s] && model.entries.exists(model.slot_page[s]);
    endfunction

    function pme_link_read present(page_t page, logic [5:0] line_value, logic [7:0] tag, int now);
      pme_link_read read;
      pme_entry entry;
      int s;
      int line;
      int bound;
      int version;
      bit justified;
      line = line_value;
      s = page_slice(page);
      read = new();
      read.page = page;
      read.line = line;
      read.tag = tag;
      read.present = now;
      read.stale = 1'b0;
      version = model.peer_version_before(page, line, now);
      read.data[0] = line_data(page, line, 0, version);
      read.data[1] = line_data(page, line, 1, version);
      if (tag !== {s[1:0], line_value}) begin
        pme_log::error($sformatf("link read of page %h line %0d has tag %h, not slot %0d and the line", page, line, tag, s));
      end
      if (!model.entries.exists(page)) begin
        pme_log::error($sformatf("link read of page %h, which is not in the table", page));
        return read;
      end
      entry = model.entries[page];
      if (entry.state == ENTRY_ELIGIBLE) begin
        model.make_tracked(entry, now);
      end
      if (entry.state != ENTRY_TRACKED) begin
        pme_log::error($sformatf("link read of page %h after it committed", page));
        return read;
      end
      if (model.slot_busy[s] && model.slot_page[s] != page) begin
        finish_slot(s, now);
      end
      if (!model.slot_busy[s]) begin
        model.slot_busy[s] = 1'b1;
        model.slot_page[s] = page;
      end

      if (entry.pass0_next == 0 && entry.reads[line] == 0) begin
        passed_by(entry, now);
      end

      // one read a line, pass 0 in order, re-reads only after a store
      if (entry.outstanding[line]) begin
        pme_log::error($sformatf("second read of page %h line %0d while the first is outstanding", page, line));
      end
      if (entry.reads[line] == 0) begin
        if (line != entry.pass0_next) begin
          pme_log::error($sformatf("pass 0 of page %h reads line %0d, expected line %0d", page, line, entry.pass0_next));
        end
        entry.pass0_next = line + 1;
      end else begin
        if (entry.pass0_next != LINES || !entry.copy_idle() && entry.max_reads() == 1) begin
          pme_log::error($sformatf("page %h line %0d read again before pass 0 was written and credited", page, line));
        end
        justified = 1'b0;
        foreach (entry.store_times[line][i]) begin
          if (entry.store_times[line][i] >= entry.mark_bound[line] && entry.store_times[line][i] <= now - 5) begin
            justified = 1'b1;
          end
        end
        if (!justified) begin
          pme_log::error($sformatf("page %h line %0d read again with no store after its last read", page, line));
        end
        if (entry.reads[line] + 1 > model.settings.high(REG_REDO, now) + 1) begin
          pme_log::error($sformatf("page %h line %0d read %0d times, more passes than the redo limit allows",
                                   page, line, entry.reads[line] + 1));
        end
      end
      bound = 0;
      if (model.slot_history[s].size() >= 4) begin
        bound = model.slot_history[s][model.slot_history[s].size() - 4] - 8;
      end
      model.slot_history[s].push_back(now);
      if (model.slot_history[s].size() > 8) begin
        void'(model.slot_history[s].pop_front());
      end
      entry.reads[line]++;
      entry.present[line] = now;
      entry.mark_bound[line] = bound;
      entry.outstanding[line] = 1'b1;
      entry.written[line] = 0;
      while (entry.store_times[line].size() > 0 && entry.store_times[line][0] < bound) begin
        void'(entry.store_times[line].pop_front());
      end
      return read;
    endfunction

    function void link_request(logic valid, logic ready, page_t page, logic [5:0] line, logic [7:0] tag, int now);
      bit fresh;
      if (!judging(now) || in_reset) begin
        req_prev_valid = 1'b0;
        return;
      end
      if (valid === 1'b1) begin
        fresh = !req_prev_valid || req_prev_taken;
        if (!fresh && {page, line, tag} !== {req_page, req_line, req_tag}) begin
          pme_log::error("link request changed while waiting for link_req_ready");
          fresh = 1'b1;
        end
        if ($isunknown({page, line, tag})) begin
          pme_log::error("link request with unknown fields");
        end
        if (fresh) begin
          link_reads++;
          req_read = present(page, line, tag, now);
          req_page = page;
          req_line = line;
          req_tag = tag;
        end
        if (ready) begin
          link.take(req_read, now);
        end
      end else if (req_prev_valid && !req_prev_taken) begin
        pme_log::error("link_req_valid fell before the request was taken");
      end
      req_prev_valid = valid === 1'b1;
      req_prev_taken = ready;
    endfunction

    // a response beat taken by the engine
    function void link_response(logic valid, logic ready, logic [7:0] tag, logic beat, beat_t data, int now);
      int s;
      int line;
      if (valid !== 1'b1 || ready !== 1'b1 || link.active == null) begin
        return;
      end
      if (link.active.stale) begin
        return;
      end
      s = tag[7:6];
      line = tag[5:0];
      staged[s][line][beat] = data;
      staged_valid[s][line][beat] = 1'b1;
    endfunction

    function void local_write(logic valid, logic [23:0] frame_value, logic [5:0] line_value, logic beat_value,
                              beat_t data, int now);
      int frame;
      int line;
      int beat;
      int slot;
      pme_entry entry;
      credit_t credit;
      if (valid !== 1'b1 || !judging(now)) begin
        return;
      end
      if ($isunknown({frame_value, line_value, beat_value, data})) begin
        pme_log::error("local write with unknown fields");
      end
      frame = frame_value;
      line = line_value;
      beat = beat_value;
      local_writes++;
      if (engine_outstanding >= LOCAL_CREDITS) begin
        pme_log::error($sformatf("local write with %0d writes uncredited, beyond the %0d credits", engine_outstanding, LOCAL_CREDITS));
      end
      engine_outstanding++;
      local_memory.write(now);
      credit.page = '0;
      credit.line = line;
      credit.stale = 1'b0;
      credit.owned = 1'b0;
      if (first_write < 0) begin
        first_write = now;
      end
      last_write = now;

      // the frame must have been granted to the page whose data this is
      entry = null;
      if (model.frame_owner.exists(frame)) begin
        entry = model.entries.exists(model.frame_owner[frame]) ? model.entries[model.frame_owner[frame]] : null;

        // another page writing the frame means its owner aborted and returned it
        if (entry != null) begin
          if (!(staged_valid[entry.slice][line][beat] && staged[entry.slice][line][beat] === data)
              && entry.state == ENTRY_TRACKED) begin
            if (model.abort_possible(entry, now)) begin
              model.abort(entry, now, "its frame written for another page");
            end else begin
              pme_log::error($sformatf("frame %h written with other data while page %h still owns it (uncredited %0d)",
                                       frame, entry.page, entry.uncredited_total));
            end
            entry = null;
          end
        end
      end
      if (entry == null && model.committed_frame.exists(frame)) begin
        pme_log::error($sformatf("local write to frame %h, which holds committed page %h", frame, model.committed_frame[frame]));
      end else if (entry == null) begin
        slot = -1;
        for (int s = 0; s < SLICES; s++) begin
          if (slot_busy_page(s)) begin
            if (model.entries[model.slot_page[s]].frame < 0 && staged_valid[s][line][beat] && staged[s][line][beat] === data) begin
              slot = s;
            end
          end
        end
        if (slot < 0) begin
          pme_log::error($sformatf("local write to frame %h line %0d matches no page being copied", frame, line));
        end else begin
          entry = model.entries[model.slot_page[slot]];
          entry.frame = frame;
          model.frame_owner[frame] = entry.page;
          begin
            int found [$];
            found = model.pool.find_first_index(x) with (x == frame);
            if (found.size() == 0) begin
              pme_log::error($sformatf("page %h writes frame %h, which was never granted from the pool", entry.page, frame));
            end else begin
              model.pool.delete(found[0]);
            end
          end
        end
      end
      if (entry != null) begin
        if (!staged_valid[entry.slice][line][beat] || staged[entry.slice][line][beat] !== data) begin
          pme_log::error($sformatf("local write of page %h line %0d beat %0d is not the data the link returned", entry.page, line, beat));
        end
        if (!entry.outstanding[line] || entry.written[line][beat]) begin
          pme_log::error($sformatf("local write of page %h line %0d beat %0d without a read waiting for it", entry.page, line, beat));
        end
        entry.written[line] |= 1 << beat;
        entry.uncredited[line]++;
        entry.uncredited_total++;
        entry.writes++;
        credit.page = entry.page;
        credit.owned = 1'b1;
      end
      model.local_memory[local_key(frame, line, beat)] = data;
      credits.push_back(credit);
    endfunction

    function void local_credit(logic credit_pin, int now);
      credit_t credit;
      pme_entry entry;
      if (credit_pin !== 1'b1) begin
        return;
      end
      if (credits.size() == 0) begin
        pme_log::error("bench returned a credit with no local write waiting");
        return;
      end
      credit = credits.pop_front();
      if (credit.stale) begin
        return;
      end
      engine_outstanding--;
      if (!credit.owned || !model.entries.exists(credit.page)) begin
        return;
      end
      entry = model.entries[credit.page];
      entry.uncredited[credit.line]--;
      entry.uncredited_total--;
      if (entry.uncredited[credit.line] == 0 && entry.written[credit.line] == 3) begin
        entry.outstanding[credit.line] = 1'b0;
      end
      entry.last_credit = now;
      if (entry.copy_idle()) begin
        model.counters.mark_maybe(entry.page);
      end
    endfunction

    function void remap(logic valid, logic ready, page_t page, logic [23:0] frame, int now);
      pme_entry entry;
      bit fresh;
      if (!judging(now) || in_reset) begin
        remap_prev_valid = 1'b0;
        return;
      end
      if (valid === 1'b1) begin
        fresh = !remap_prev_valid || remap_prev_taken;
        if (!fresh && {page, frame} !== {remap_page, remap_frame}) begin
          pme_log::error("remap notice changed while waiting for remap_ready");
          fresh = 1'b1;
        end
        if (fresh) begin
          notices++;
          remap_page = page;
          remap_frame = frame;
          access.page_remapped(page, now);
          if (!model.entries.exists(page)) begin
            pme_log::error($sformatf("remap notice for page %h, which is not in the table", page));
          end else begin
            entry = model.entries[page];
            if (entry.state == ENTRY_TRACKED) begin
              model.commit(entry, now, "remap notice");
            end
            if (entry.state == ENTRY_RETIRE) begin
              if (entry.handshake >= reset_assert - 8 && entry.handshake <= reset_assert + 8 && now > reset_release) begin
                entry.state = ENTRY_COMMITTED;
              end else begin
                pme_log::error($sformatf("remap notice for page %h again after it was taken", page));
              end
            end
            if (entry.frame < 0 || frame != entry.frame[23:0]) begin
              pme_log::error($sformatf("remap notice for page %h names frame %h, the page was copied to %h", page, frame, entry.frame));
            end else begin
              model.check_frame(entry, "remap notice");
            end
            entry.notices++;
          end
        end
        if (ready === 1'b1) begin
          handshakes++;
          remapped.push_back(page);
          model.commits++;
        end
        if (ready === 1'b1 && model.entries.exists(page)) begin
          entry = model.entries[page];
          model.counters.mark_maybe(page);
          entry.state = ENTRY_RETIRE;
          entry.handshake = now + 1;
          entry.retire_low = now + 1 + model.settings.low(REG_RETIRE, now);
          entry.retire_high = now + 1 + model.settings.high(REG_RETIRE, now) + RETIRE_SLACK;
        end
      end else if (remap_prev_valid && !remap_prev_taken) begin
        pme_log::error("remap_valid fell before the notice was taken");
      end
      remap_prev_valid = valid === 1'b1;
      remap_prev_taken = ready === 1'b1;
    endfunction

    // liveness and memory checks once the traffic has drained
    function void final_checks(int now);
      foreach (model.entries[page]) begin
        pme_entry entry;
        entry = model.entries[page];
        if (entry.state == ENTRY_TRACKED && entry.tracked_time >= 0) begin
          if (entry.off_slot || model.abort_possible(entry, now) && !model.commit_possible(entry, now)) begin
            continue;
          end
          pme_log::error($sformatf("page %h is still copying at the end (lines read %0d, uncredited %0d)",
                                   page, entry.pass0_next, entry.uncredited_total));
        end
        if (entry.state == ENTRY_COMMITTED) begin
          pme_log::error($sformatf("page %h committed but its notice was never taken", page));
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (expected[i].size() > 0) begin
          pme_log::error($sformatf("lane %0d has %0d accesses without a verdict at the end", i, expected[i].size()));
        end
      end
      model.check_committed_frames();
    endfunction
  endclass

endpackage
