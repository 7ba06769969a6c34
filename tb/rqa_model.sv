package rqa_model_pkg;

  // LIMITS
  localparam int FLOW_COUNT = 4096;
  localparam int BYTES_MAX = 4194303;
  localparam int ORDER_WINDOW = 24;    // cycles with burst_ready high within which a later grant may pass a record
  localparam int FOLD_WINDOW = ORDER_WINDOW + 12;  // the same, plus eight buffer entries at three issues in four cycles
  localparam int LANE_WINDOW = 2;      // two records of one slice cycle come from adjacent beats
  localparam int DEPTH_FC = 8'hC4;
  localparam int STATE_LIMIT = 32;     // alternatives kept per prefix
  localparam int CAND_DEPTH = 8;

  typedef struct {
    int flow;
    int value;
    bit depth;                         // 0 piggyback, 1 queue depth
    int beat;                          // beat holding the header's last byte
  } record_t;

  typedef struct {
    int t;
    int ready;                         // cycles with burst_ready high up to and including t
    int slice_grants;                  // grants taken for the flow's slice up to t
    int value;
    bit depth;
  } record_event_t;

  typedef struct {
    int t;
    int ready;                         // cycles with burst_ready high before t
    int slice_grants;                  // grants taken for the flow's slice before this one
    int bytes;
  } grant_event_t;

  // An open operation is a record operation that later grants can still be folded into. Its entry
  // bytes lose each folded grant in turn, clamped to the range of D, and the bank then adds them once.
  typedef struct {
    int d;                             // net demand
    bit depth;                         // last request type
    bit granted_last;                  // a grant alone was the last operation
    bit open;
    int prior;                         // net demand ahead of the open operation
    int bytes;                         // the open operation's bytes, folded grants taken off
    bit replace;                       // the open operation replaces the demand
  } demand_t;

  // CRC-16 0x1021
  function automatic logic [15:0] crc_step(logic [15:0] crc, byte unsigned value);
    logic [15:0] next;
    next = crc ^ {value, 8'h00};
    for (int b = 0; b < 8; b++)
      next = next[15] ? ({next[14:0], 1'b0} ^ 16'h1021) : {next[14:0], 1'b0};
    return next;
  endfunction

  function automatic logic [15:0] crc_of_string(string text);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < text.len(); i++)
      crc = crc_step(crc, text[i]);
    return crc;
  endfunction

  function automatic int clamp(longint value);
    if (value > BYTES_MAX)
      return BYTES_MAX;
    if (value < -BYTES_MAX)
      return -BYTES_MAX;
    return int'(value);
  endfunction

  // BURST BUILDER AND PARSER
  class burst;
    byte unsigned data[$];
    int flow;
    int gap;                           // idle cycles ahead of the first beat
    int pause_beat;                    // beat held back by pause idle cycles, -1 for none
    int pause;
    bit stray;                         // beats sent outside a burst, without burst_sop
    int accept_cycle;
    int last_cycle;
    int beat_cycle[$];                 // cycle in which each beat was accepted

    record_t records[$];
    int piggyback_records;
    int depth_records;
    int hcs_errors;
    int truncated;

    function new();
      accept_cycle = -1;
      last_cycle = -1;
      pause_beat = -1;
      pause = 0;
    endfunction

    function logic [15:0] check_sequence(int first, int count);
      logic [15:0] crc;
      crc = 16'hFFFF;
      for (int i = 0; i < count; i++)
        crc = crc_step(crc, data[first + i]);
      return crc;
    endfunction

    function void append_check(int first, bit corrupt);
      logic [15:0] crc;
      crc = check_sequence(first, data.size() - first);
      if (corrupt)
        crc = crc ^ (16'h0001 << $urandom_range(15));
      data.push_back(crc[15:8]);
      data.push_back(crc[7:0]);
    endfunction

    function void segment_header(bit pfv, int pointer, int piggyback, bit corrupt = 0);
      int first;
      first = data.size();
      data.push_back({pfv, 7'(pointer >> 8)});
      data.push_back(8'(pointer));
      data.push_back({2'($urandom_range(3)), 6'(piggyback >> 16)});
      data.push_back(8'(piggyback >> 8));
      data.push_back(8'(piggyback));
      data.push_back(8'($urandom_range(255)));
      append_check(first, corrupt);
    endfunction

    function void depth_frame(int depth_flow, int depth, bit corrupt = 0);
      int first;
      first = data.size();
      data.push_back(8'(DEPTH_FC));
      data.push_back({2'($urandom_range(3)), 6'(depth >> 16)});
      data.push_back(8'(depth >> 8));
      data.push_back(8'(depth));
      data.push_back({4'($urandom_range(15)), 4'(depth_flow >> 8)});
      data.push_back(8'(depth_flow));
      append_check(first, corrupt);
    endfunction

    function void generic_header(int length, bit corrupt = 0);
      int first;
      byte unsigned control;
      first = data.size();
      control = 8'($urandom_range(255));
      if (control == DEPTH_FC)
        control = 8'h00;
      data.push_back(control);
      data.push_back(8'($urandom_range(255)));
      data.push_back(8'(length >> 8));
      data.push_back(8'(length));
      append_check(first, corrupt);
    endfunction

    function void payload(int count);
      repeat (count) data.push_back(8'($urandom_range(255)));
    endfunction

    function int beats();
      return (data.size() + 15) / 16;
    endfunction

    function logic [3:0] empty();
      return 4'(16 * beats() - data.size());
    endfunction

    // Bytes past the end of the last beat are random, because the block must ignore them.
    function logic [127:0] beat(int index);
      logic [127:0] word;
      for (int i = 0; i < 16; i++) begin
        int position;
        position = 16 * index + i;
        word[127 - 8 * i -: 8] = position < data.size() ? data[position] : 8'($urandom_range(255));
      end
      return word;
    endfunction

    function void add_record(int record_flow, int value, bit depth, int last_byte);
      record_t record;
      record.flow = record_flow;
      record.value = value;
      record.depth = depth;
      record.beat = last_byte / 16;
      records.push_back(record);
      if (depth)
        depth_records++;
      else
        piggyback_records++;
    endfunction

    function void parse();
      int size;
      int position;
      int piggyback;
      int pointer;
      records.delete();
      piggyback_records = 0;
      depth_records = 0;
      hcs_errors = 0;
      truncated = 0;
      size = data.size();

      // segment header
      if (size < 8) begin
        truncated++;
        return;
      end
      if (check_sequence(0, 6) != {data[6], data[7]}) begin
        hcs_errors++;
        return;
      end
      piggyback = {data[2][5:0], data[3], data[4]};
      pointer = {data[0][6:0], data[1]};
      if (piggyback != 0)
        add_record(flow, piggyback, 1'b0, 7);
      if (!data[0][7])
        return;

      // MAC header chain
      position = 8 + pointer;
      while (position < size) begin
        int length;
        length = data[position] == DEPTH_FC ? 8 : 6;
        if (position + length > size) begin
          truncated++;
          return;
        end
        if (check_sequence(position, length - 2) != {data[position + length - 2], data[position + length - 1]}) begin
          hcs_errors++;
          return;
        end
        if (length == 8) begin
          add_record({data[position + 4][3:0], data[position + 5]},
                     {data[position + 1][5:0], data[position + 2], data[position + 3]}, 1'b1, position + 7);
          position += 8;
        end else begin
          position += 6 + {data[position + 2], data[position + 3]};
        end
      end
    endfunction
  endclass

  // PER-FLOW EVENT HISTORY
  class flow_history;
    record_event_t records[$];
    grant_event_t grants[$];
    bit requested;
    int last_n;                        // grants seen by the last request
    int last_k_low;                    // records seen by the last request, lowest reading
    int last_k_high;
    logic [47:0] last_word;

    // Every order of the events after the base prefix starts from these states.
    int base_k;
    int base_n;
    demand_t base[$];

    function new();
      demand_t origin;
      origin.d = 0;
      origin.depth = 1'b0;
      origin.granted_last = 1'b0;
      origin.open = 1'b0;
      origin.prior = 0;
      origin.bytes = 0;
      origin.replace = 1'b0;
      base.push_back(origin);
    endfunction
  endclass

  class state_set;
    demand_t items[$];

    function void add(demand_t state);
      foreach (items[i])
        if (items[i].d == state.d && items[i].depth == state.depth && items[i].granted_last == state.granted_last &&
            items[i].open == state.open && items[i].prior == state.prior && items[i].bytes == state.bytes &&
            items[i].replace == state.replace)
          return;
      if (items.size() < STATE_LIMIT)
        items.push_back(state);
    endfunction
  endclass

  // DEMAND MODEL
  class demand_model;
    flow_history flows[int];
    int priority_of[FLOW_COUNT];
    int limit_of[FLOW_COUNT];

    int bursts;
    int piggyback_records;
    int depth_records;
    int hcs_errors;
    int truncated;
    int grants;
    int requests;

    // burst_ready history, set by the bench in the middle of every cycle
    int ready_through;                 // cycles with burst_ready high up to and including this one
    int ready_before;                  // the same, before this cycle
    int slice_grants[8];

    function new();
      ready_through = 0;
      ready_before = 0;
      foreach (slice_grants[s])
        slice_grants[s] = 0;
      reset();
    endfunction

    function void reset();
      flows.delete();
      foreach (priority_of[i]) begin
        priority_of[i] = 0;
        limit_of[i] = 0;
      end
      bursts = 0;
      piggyback_records = 0;
      depth_records = 0;
      hcs_errors = 0;
      truncated = 0;
      grants = 0;
      requests = 0;
    endfunction

    function void note_ready(bit ready);
      ready_before = ready_through;
      if (ready)
        ready_through++;
    endfunction

    function flow_history history(int flow);
      if (!flows.exists(flow))
        flows[flow] = new();
      return flows[flow];
    endfunction

    function void set_config(int flow, int priority_value, int limit);
      priority_of[flow] = priority_value;
      limit_of[flow] = limit;
    endfunction

    function void add_record(int flow, bit depth, int value, int t);
      record_event_t event_entry;
      flow_history events;
      event_entry.t = t;
      event_entry.ready = ready_through;
      event_entry.slice_grants = slice_grants[flow >> 9];
      event_entry.value = value;
      event_entry.depth = depth;
      events = history(flow);
      events.records.push_back(event_entry);
    endfunction

    function void add_grant(int flow, int bytes, int t);
      grant_event_t event_entry;
      flow_history events;
      event_entry.t = t;
      event_entry.ready = ready_before;
      event_entry.slice_grants = slice_grants[flow >> 9];
      event_entry.bytes = bytes;
      events = history(flow);
      events.grants.push_back(event_entry);
      slice_grants[flow >> 9]++;
      grants++;
    endfunction

    function void add_counts(burst item);
      piggyback_records += item.piggyback_records;
      depth_records += item.depth_records;
      hcs_errors += item.hcs_errors;
      truncated += item.truncated;
    endfunction

    // ORDER OF A RECORD AND A GRANT
    // A grant taken up to the record's beat reaches the slice first.
    function bit grant_first(record_event_t record, grant_event_t grant);
      return grant.t <= record.t;
    endfunction

    function bit record_first(record_event_t record, grant_event_t grant);
      return grant.t > record.t && grant.ready - record.ready >= ORDER_WINDOW;
    endfunction

    // A grant folds into a record that still waits in its slice. The record reaches the slice within the
    // order window, waits behind at most eight entries, and each grant for the slice holds the issue stage
    // for at most one more cycle.
    function bit foldable(record_event_t record, grant_event_t grant);
      return grant.t > record.t && grant.ready - record.ready < FOLD_WINDOW + grant.slice_grants - record.slice_grants;
    endfunction

    // Prefix (i, j) is reachable unless an excluded event had to be applied before an included one.
    function bit prefix_valid(flow_history events, int i, int j);
      if (j > 0 && i < events.records.size() && record_first(events.records[i], events.grants[j - 1]))
        return 0;
      if (i > 0 && j < events.grants.size() && grant_first(events.records[i - 1], events.grants[j]))
        return 0;
      return 1;
    endfunction

    // OPERATIONS
    function demand_t record_operation(demand_t state, bit replace, int value, bit depth);
      demand_t next;
      next.prior = state.d;
      next.bytes = value;
      next.replace = replace;
      next.open = 1'b1;
      next.d = applied(next);
      next.depth = depth;
      next.granted_last = 1'b0;
      return next;
    endfunction

    function demand_t grant_operation(demand_t state, int bytes);
      demand_t next;
      next = state;
      next.d = clamp(longint'(state.d) - bytes);
      next.open = 1'b0;
      next.prior = 0;
      next.bytes = 0;
      next.replace = 1'b0;
      next.granted_last = 1'b1;
      return next;
    endfunction

    function int applied(demand_t state);
      return state.replace ? state.bytes : clamp(longint'(state.prior) + state.bytes);
    endfunction

    // A grant folded into a waiting record applies after it and after every earlier record of its flow.
    function demand_t fold_operation(demand_t state, int bytes);
      demand_t next;
      next = state;
      next.bytes = clamp(longint'(state.bytes) - bytes);
      next.d = applied(next);
      return next;
    endfunction

    function demand_t closed(demand_t state);
      demand_t next;
      next = state;
      next.open = 1'b0;
      next.prior = 0;
      next.bytes = 0;
      next.replace = 1'b0;
      return next;
    endfunction

    // Two records of one slice cycle, lane 0 first. The type kept is the later record's.
    function void combine(record_event_t first, record_event_t second, output bit replace, output int value);
      longint sum;
      sum = longint'(first.value) + second.value;
      if (second.depth) begin
        replace = 1'b1;
        value = second.value;
      end else begin
        replace = first.depth;
        value = sum > BYTES_MAX ? BYTES_MAX : int'(sum);
      end
    endfunction

    function int spot(flow_history events, int n, int i, int j);
      return (i - events.base_k) * (n - events.base_n + 1) + (j - events.base_n);
    endfunction

    // Sets of states over every order the interface allows, for prefixes from the base up to k_high records
    // and n grants. A prefix (i, j) sits at spot(events, n, i, j).
    function void reachable(flow_history events, int k_high, int n, ref state_set lattice[]);
      int width;
      int base_k;
      int base_n;
      base_k = events.base_k;
      base_n = events.base_n;
      width = n - base_n + 1;
      if (k_high < base_k || n < base_n) begin
        lattice = new[0];
        return;
      end
      lattice = new[(k_high - base_k + 1) * width];
      lattice[0] = new();
      foreach (events.base[s])
        lattice[0].add(events.base[s]);
      for (int i = base_k; i <= k_high; i++) begin
        for (int j = base_n; j <= n; j++) begin
          state_set entry_set;
          state_set previous;
          if (i == base_k && j == base_n)
            continue;
          if (!prefix_valid(events, i, j))
            continue;
          entry_set = new();

          // one record
          if (i > base_k) begin
            previous = lattice[spot(events, n, i - 1, j)];
            if (previous != null)
              foreach (previous.items[s])
                entry_set.add(record_operation(previous.items[s], events.records[i - 1].depth, events.records[i - 1].value,
                                               events.records[i - 1].depth));
          end

          // two records combined
          if (i >= base_k + 2 && events.records[i - 1].t - events.records[i - 2].t <= LANE_WINDOW) begin
            bit replace;
            int value;
            combine(events.records[i - 2], events.records[i - 1], replace, value);
            previous = lattice[spot(events, n, i - 2, j)];
            if (previous != null)
              foreach (previous.items[s])
                entry_set.add(record_operation(previous.items[s], replace, value, events.records[i - 1].depth));
          end

          // one grant, alone or folded into the record operation before it
          if (j > base_n) begin
            previous = lattice[spot(events, n, i, j - 1)];
            if (previous != null)
              foreach (previous.items[s]) begin
                entry_set.add(grant_operation(previous.items[s], events.grants[j - 1].bytes));
                if (previous.items[s].open && i > 0 && foldable(events.records[i - 1], events.grants[j - 1]))
                  entry_set.add(fold_operation(previous.items[s], events.grants[j - 1].bytes));
              end
          end

          if (entry_set.items.size() > 0)
            lattice[spot(events, n, i, j)] = entry_set;
        end
      end
    endfunction

    // A request is due for a record not yet reported, whatever its bytes, or as the re-insert of a clipped
    // flow by a grant that left bytes. Later grants update the re-inserted request, also down to zero bytes.
    function bit lawful(flow_history events, int k, int n, ref state_set lattice[]);
      if (k > (events.requested ? events.last_k_low : 0))
        return 1;
      if (!events.requested || !events.last_word[8])
        return 0;
      for (int j = events.last_n + 1; j <= n; j++)
        if (j >= events.base_n && lattice[spot(events, n, k, j)] != null)
          foreach (lattice[spot(events, n, k, j)].items[s])
            if (lattice[spot(events, n, k, j)].items[s].d > 0)
              return 1;
      return 0;
    endfunction

    // last request's reading
    function void remember(flow_history events, int n, int k_low, int k_high, logic [47:0] word);
      events.requested = 1;
      events.last_n = n;
      events.last_k_low = k_low;
      events.last_k_high = k_high;
      events.last_word = word;
    endfunction

    // A prefix is firm when every event in it had to be applied before every event after it, so later
    // requests can start from it. Events not yet seen can only arrive at now or later. Its states keep
    // their open operation, because later grants may still fold into it.
    function bit firm(flow_history events, int k, int n, int now);
      int k_total;
      int n_total;
      k_total = events.records.size();
      n_total = events.grants.size();
      if (k > 0) begin
        if (n < n_total ? !record_first(events.records[k - 1], events.grants[n])
                        : ready_before - events.records[k - 1].ready < ORDER_WINDOW)
          return 0;
        if (events.records[k - 1].t + LANE_WINDOW >= (k < k_total ? events.records[k].t : now))
          return 0;
      end
      if (n > 0 && k < k_total && !grant_first(events.records[k], events.grants[n - 1]))
        return 0;
      return 1;
    endfunction

    // Move the base up to the latest firm prefix that no later request can precede.
    function void advance(flow_history events, int now);
      for (int k = events.last_k_low; k >= events.base_k; k--)
        for (int n = events.last_n; n >= events.base_n; n--) begin
          state_set lattice[];
          state_set target;
          if (k == events.base_k && n == events.base_n)
            return;
          if (!firm(events, k, n, now))
            continue;
          reachable(events, k, n, lattice);
          target = lattice[spot(events, n, k, n)];
          if (target == null)
            continue;
          events.base_k = k;
          events.base_n = n;
          events.base = target.items;
          return;
        end
    endfunction

    function bit agrees(demand_t state, int limit, logic [47:0] word);
      int outstanding;
      int bytes;
      outstanding = state.d > 0 ? state.d : 0;
      bytes = (limit != 0 && outstanding > limit) ? limit : outstanding;
      return word[35:14] == 22'(bytes) && word[9] == state.depth && word[8] == (outstanding > bytes);
    endfunction

    function string describe(demand_t state, int limit, int n);
      int outstanding;
      int bytes;
      outstanding = state.d > 0 ? state.d : 0;
      bytes = (limit != 0 && outstanding > limit) ? limit : outstanding;
      return $sformatf("bytes=%0d type=%0d clipped=%0d count=%0d", bytes, state.depth, outstanding > bytes, n & 255);
    endfunction

    function string show_word(logic [47:0] word);
      return $sformatf("flow=%0d bytes=%0d priority=%0d type=%0d clipped=%0d count=%0d",
                       word[47:36], word[35:14], word[13:10], word[9], word[8], word[7:0]);
    endfunction

    function int arrived_records(flow_history events, int now);
      int count;
      count = events.records.size();
      while (count > 0 && events.records[count - 1].t >= now)
        count--;
      return count;
    endfunction

    function int arrived_grants(flow_history events, int now);
      int count;
      count = events.grants.size();
      while (count > 0 && events.grants[count - 1].t >= now)
        count--;
      return count;
    endfunction

    // SCOREBOARD
    function bit check_request(logic [47:0] word, int now, output string reason);
      int flow;
      int limit;
      int k_arrived;
      int n_arrived;
      bit found;
      bit value_found;
      flow_history events;
      flow = word[47:36];
      limit = limit_of[flow];
      reason = "";
      requests++;

      if (!flows.exists(flow) || (flows[flow].records.size() == 0 && flows[flow].grants.size() == 0)) begin
        reason = $sformatf("request for a flow with no record or grant: %s", show_word(word));
        return 0;
      end
      events = flows[flow];
      if (word[13:10] != 4'(priority_of[flow]))
        reason = $sformatf("priority %0d, configured %0d; ", word[13:10], priority_of[flow]);
      if (limit != 0 && word[35:14] > limit)
        reason = {reason, $sformatf("bytes %0d above the burst limit %0d; ", word[35:14], limit)};

      k_arrived = arrived_records(events, now);
      n_arrived = arrived_grants(events, now);
      found = 0;
      value_found = 0;
      for (int n = events.last_n; n <= n_arrived && !found; n++) begin
        state_set lattice[];
        int k_low;
        int k_high;
        if ((n & 255) != word[7:0])
          continue;
        reachable(events, k_arrived, n, lattice);
        k_low = -1;
        k_high = -1;
        for (int k = events.last_k_low; k <= k_arrived; k++) begin
          state_set entry_set;
          entry_set = lattice[spot(events, n, k, n)];
          if (entry_set == null)
            continue;
          foreach (entry_set.items[s])
            if (agrees(entry_set.items[s], limit, word)) begin
              value_found = 1;
              if (lawful(events, k, n, lattice)) begin
                if (k_low < 0)
                  k_low = k;
                k_high = k;
              end
            end
        end
        if (k_low >= 0) begin
          found = 1;

          // The block passed through the prefix this request read, so later states grow from the states
          // that agree with it.
          if (k_low == k_high) begin
            state_set seen;
            demand_t kept[$];
            seen = lattice[spot(events, n, k_low, n)];
            foreach (seen.items[s])
              if (agrees(seen.items[s], limit, word) && lawful(events, k_low, n, lattice))
                kept.push_back(closed(seen.items[s]));
            remember(events, n, k_low, k_high, word);
            events.base = kept;
            events.base_k = k_low;
            events.base_n = n;
          end else begin
            remember(events, n, k_low, k_high, word);
            advance(events, now);
          end
        end
      end

      if (!found && value_found) begin
        reason = {reason, $sformatf("%s was not due: no record since the last request (%s), ",
                                    show_word(word), events.requested ? show_word(events.last_word) : "none"),
                  "and a grant re-inserts only a clipped flow with bytes left"};
      end else if (!found) begin
        state_set lattice[];
        reachable(events, k_arrived, n_arrived, lattice);
        reason = {reason, $sformatf("seen %s; model after %0d records and %0d grants:", show_word(word), k_arrived, n_arrived)};
        if (lattice.size() > 0 && lattice[spot(events, n_arrived, k_arrived, n_arrived)] != null)
          foreach (lattice[spot(events, n_arrived, k_arrived, n_arrived)].items[s])
            reason = {reason, " ", describe(lattice[spot(events, n_arrived, k_arrived, n_arrived)].items[s], limit, n_arrived)};
        reason = {reason, $sformatf(" (last request saw %0d grants)", events.last_n)};
      end

      if (!found)
        remember(events, events.last_n, events.last_k_low, events.last_k_high, word);
      return found && reason == "";
    endfunction

    // END OF RUN
    // Every flow with a record ends with a request that gives its figure, also a figure of zero.
    function bit settled(int flow, output string reason);
      flow_history events;
      state_set lattice[];
      state_set final_states;
      int k_total;
      int n_total;
      bit outstanding;
      reason = "";
      events = flows[flow];
      k_total = events.records.size();
      n_total = events.grants.size();
      reachable(events, k_total, n_total, lattice);
      final_states = lattice.size() > 0 ? lattice[spot(events, n_total, k_total, n_total)] : null;
      if (final_states == null) begin
        reason = $sformatf("flow %0d: no order of its events is valid", flow);
        return 0;
      end
      if (k_total == 0)
        return 1;

      outstanding = 0;
      foreach (final_states.items[s])
        if (final_states.items[s].d > 0)
          outstanding = 1;
      if (events.requested && events.last_word[7:0] == 8'(n_total))
        foreach (final_states.items[s])
          if (agrees(final_states.items[s], limit_of[flow], events.last_word))
            return 1;

      // A request read before later grants stands when the scheduler can discount them. A clipped one
      // stands once a grant has left nothing, and an unclipped one when its bytes less those grants give
      // the flow's figure, a figure of zero taking any result at or below zero.
      if (events.requested && events.last_k_high == k_total) begin
        longint view;
        view = events.last_word[35:14];
        for (int j = events.last_n; j < n_total; j++)
          view -= events.grants[j].bytes;
        if (events.last_word[8] && !outstanding)
          return 1;
        if (!events.last_word[8])
          foreach (final_states.items[s])
            if (final_states.items[s].d == view || (final_states.items[s].d <= 0 && view <= 0))
              return 1;
      end

      if (!events.requested || events.last_k_high < k_total)
        reason = $sformatf("flow %0d: %0d records, the last request saw %0d, expected %s", flow, k_total,
                           events.requested ? events.last_k_high : 0,
                           describe(final_states.items[0], limit_of[flow], n_total));
      else
        reason = $sformatf("flow %0d stranded: expected %s, last request %s", flow,
                           describe(final_states.items[0], limit_of[flow], n_total), show_word(events.last_word));
      return 0;
    endfunction

    function int unsettled(bit report, ref string reasons[$]);
      int count;
      count = 0;
      foreach (flows[flow]) begin
        string reason;
        if (!settled(flow, reason)) begin
          count++;
          if (report)
            reasons.push_back(reason);
        end
      end
      return count;
    endfunction

    function bit could_hold(int flow, int d);
      state_set lattice[];
      flow_history events;
      int k_total;
      int n_total;
      if (!flows.exists(flow))
        return d == 0;
      events = flows[flow];
      k_total = events.records.size();
      n_total = events.grants.size();
      reachable(events, k_total, n_total, lattice);
      if (lattice.size() == 0 || lattice[spot(events, n_total, k_total, n_total)] == null)
        return 0;
      foreach (lattice[spot(events, n_total, k_total, n_total)].items[s])
        if (lattice[spot(events, n_total, k_total, n_total)].items[s].d == d)
          return 1;
      return 0;
    endfunction

    function int outstanding_of(int flow);
      state_set lattice[];
      flow_history events;
      if (!flows.exists(flow))
        return 0;
      events = flows[flow];
      reachable(events, events.records.size(), events.grants.size(), lattice);
      if (lattice.size() == 0 || lattice[spot(events, events.grants.size(), events.records.size(), events.grants.size())] == null)
        return 0;
      return lattice[spot(events, events.grants.size(), events.records.size(), events.grants.size())].items[0].d;
    endfunction
  endclass

endpackage
