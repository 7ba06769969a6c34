package rqa_scheduler_pkg;

  // SCHEDULER VIEW
  class scheduler_model;
    int outstanding[int];
    int sent[int][$];                  // bytes of every grant sent, per flow
    int queue[$];                      // flows with bytes to grant, oldest first
    bit queued[int];
    int chunk;                         // largest grant, 0 for the whole request
    int delay;                         // cycles between a request and its first grant
    int ready_at[int];
    int now;

    function new();
      reset();
    endfunction

    function void reset();
      outstanding.delete();
      sent.delete();
      queue.delete();
      queued.delete();
      ready_at.delete();
      chunk = 0;
      delay = 0;
      now = 0;
    endfunction

    function int sent_count(int flow);
      return sent.exists(flow) ? sent[flow].size() : 0;
    endfunction

    // Grants that the request's count does not include are still to be applied to its figure.
    function void on_request(int flow, int bytes, int count, int t);
      int unseen;
      int view;
      int total;
      total = sent_count(flow);
      unseen = (total - count) & 255;
      view = bytes;
      for (int i = 0; i < unseen && i < total; i++)
        view -= sent[flow][total - 1 - i];
      outstanding[flow] = view;
      ready_at[flow] = t + delay;
      if (view > 0 && !(queued.exists(flow) && queued[flow])) begin
        queue.push_back(flow);
        queued[flow] = 1;
      end
    endfunction

    function bit next_grant(output int flow, output int bytes);
      int tries;
      tries = queue.size();
      while (tries > 0) begin
        int candidate;
        tries--;
        candidate = queue.pop_front();
        queued[candidate] = 0;
        if (outstanding[candidate] <= 0)
          continue;
        if (ready_at[candidate] > now) begin
          queue.push_back(candidate);
          queued[candidate] = 1;
          continue;
        end
        flow = candidate;
        bytes = (chunk != 0 && outstanding[candidate] > chunk) ? chunk : outstanding[candidate];
        note_grant(candidate, bytes);
        if (outstanding[candidate] > 0) begin
          queue.push_back(candidate);
          queued[candidate] = 1;
        end
        return 1;
      end
      return 0;
    endfunction

    // Own grants are noted when made and the test's grants when offered, because the block takes every
    // grant while grant_ready is high.
    function void note_grant(int flow, int bytes);
      if (!sent.exists(flow))
        sent[flow] = {};
      sent[flow].push_back(bytes);
      if (!outstanding.exists(flow))
        outstanding[flow] = 0;
      outstanding[flow] -= bytes;
    endfunction

    function int waiting();
      int count;
      count = 0;
      foreach (queue[i])
        if (outstanding[queue[i]] > 0)
          count++;
      return count;
    endfunction
  endclass

endpackage
