`timescale 1ns/1ps

package btb_model_pkg;

  localparam int SETS = 2048;
  localparam int WAYS = 8;
  localparam int MAX_REGIONS = 128;

  typedef struct packed {
    logic        valid;
    logic [8:0]  tag;
    logic [3:0]  slot;
    logic [47:0] target;
    logic [6:0]  entry;
  } way_t;

  typedef struct packed {
    int unsigned seq;
    logic [6:0]  plru;
    way_t [WAYS-1:0] ways;
  } version_t;

  typedef struct packed {
    logic        hit;
    logic [3:0]  position;
    logic [47:0] target;
  } answer_t;

  typedef enum int {
    OUTCOME_INSTALLED,
    OUTCOME_OVERWRITTEN,
    OUTCOME_INVALIDATED,
    OUTCOME_UNCHANGED,
    OUTCOME_DROPPED,
    OUTCOME_LOST_REGION
  } outcome_t;

  typedef struct packed {
    logic [33:0] value;
    int unsigned count;
    logic        reclaim;
  } region_t;

  class btb_model;

    int regions;
    int tag_bits;

    // sets as versions, oldest kept first
    version_t history[SETS][$];

    region_t table_entries[MAX_REGIONS];
    bit      reclaim_active;
    int      reclaim_entry;
    int      reclaim_pointer;
    int      last_reclaimed;

    int unsigned valid_entries;
    int unsigned applied;
    int unsigned dropped;
    int unsigned invalidated;
    int unsigned reclaims;
    int unsigned last_seq;

    // which way the last update wrote (even with the same content), and whether it was a use of a way; they give the
    // macro accesses of its write (doc/memory_map.rst, Macro accesses)
    logic [7:0]  last_changed;
    bit          last_use;

    function new(int region_entries);
      regions = region_entries;
      tag_bits = (region_entries > 64) ? 8 : 9;
      applied = 0;
      dropped = 0;
      invalidated = 0;
      reclaims = 0;
      last_seq = 0;
      last_reclaimed = -1;
      clear();
    endfunction

    // address fields

    function int set_of(logic [47:0] address);
      return int'(address[16:6]);
    endfunction

    function logic [8:0] tag_of(logic [47:0] address);
      if (tag_bits == 8)
        return {1'b0, address[24:17]};
      return address[25:17];
    endfunction

    function logic [33:0] region_of(logic [47:0] target);
      return target[47:14];
    endfunction

    // replacement tree

    function int victim(logic [6:0] b);
      if (!b[0]) begin
        if (!b[1])
          return b[3] ? 1 : 0;
        return b[4] ? 3 : 2;
      end
      if (!b[2])
        return b[5] ? 5 : 4;
      return b[6] ? 7 : 6;
    endfunction

    function logic [6:0] use_way(logic [6:0] b, int w);
      logic [6:0] n;
      n = b;
      n[0] = (w < 4);
      if (w < 4)
        n[1] = (w < 2);
      else
        n[2] = (w < 6);
      n[3 + w / 2] = (w % 2 == 0);
      return n;
    endfunction

    // clear and reset

    function void clear();
      version_t empty;
      empty = '0;
      empty.seq = last_seq;
      for (int s = 0; s < SETS; s++) begin
        history[s].delete();
        history[s].push_back(empty);
      end
      for (int i = 0; i < MAX_REGIONS; i++)
        table_entries[i] = '0;
      reclaim_active = 0;
      reclaim_entry = 0;
      reclaim_pointer = 0;
      valid_entries = 0;
    endfunction

    function void reset();
      clear();
      applied = 0;
      dropped = 0;
      invalidated = 0;
      reclaims = 0;
      last_reclaimed = -1;
    endfunction

    function version_t current(int s);
      return history[s][history[s].size() - 1];
    endfunction

    // region table

    function int entries_in_use();
      int n;
      n = 0;
      for (int i = 0; i < regions; i++)
        if (table_entries[i].count != 0 || table_entries[i].reclaim)
          n++;
      return n;
    endfunction

    function int find_region(logic [33:0] value);
      for (int i = 0; i < regions; i++)
        if (table_entries[i].count != 0 && !table_entries[i].reclaim && table_entries[i].value == value)
          return i;
      for (int i = 0; i < regions; i++)
        if (table_entries[i].count == 0 && !table_entries[i].reclaim)
          return i;
      return -1;
    endfunction

    function void release_entry(int e);
      table_entries[e].count--;
      valid_entries--;
    endfunction

    function void take_entry(int e, logic [33:0] value);
      if (table_entries[e].count == 0)
        table_entries[e].value = value;
      table_entries[e].count++;
      valid_entries++;
    endfunction

    function void start_reclaim();
      int e;
      for (int k = 0; k < regions; k++) begin
        e = (reclaim_pointer + k) % regions;
        if (table_entries[e].count != 0 && !table_entries[e].reclaim) begin
          table_entries[e].reclaim = 1;
          reclaim_entry = e;
          reclaim_active = 1;
          return;
        end
      end
    endfunction

    // the walk timing is not visible, so the bench calls this once the reclaim is seen to end
    function void finish_reclaim();
      version_t v;
      if (!reclaim_active)
        return;
      for (int s = 0; s < SETS; s++) begin
        v = current(s);
        for (int w = 0; w < WAYS; w++)
          if (v.ways[w].valid && v.ways[w].entry == reclaim_entry) begin
            v.ways[w] = '0;
            release_entry(reclaim_entry);
          end
        if (v != current(s))
          history[s][history[s].size() - 1] = v;
      end
      table_entries[reclaim_entry].reclaim = 0;
      reclaim_active = 0;
      last_reclaimed = reclaim_entry;
      reclaim_pointer = (reclaim_entry + 1) % regions;
      reclaims++;
    endfunction

    // update processing in order of acceptance

    function outcome_t update(int unsigned seq, logic [47:0] pc, logic [47:0] target, logic taken);
      version_t v;
      int s;
      int hit_way;
      int w;
      int e;
      logic [8:0] tag;
      logic [3:0] slot;
      outcome_t outcome;

      s = set_of(pc);
      tag = tag_of(pc);
      slot = pc[5:2];
      v = current(s);
      v.seq = seq;
      last_seq = seq;
      applied++;

      hit_way = -1;
      for (int i = 0; i < WAYS; i++)
        if (v.ways[i].valid && v.ways[i].tag == tag && v.ways[i].slot == slot)
          hit_way = i;

      if (!taken) begin
        if (hit_way < 0) begin
          outcome = OUTCOME_UNCHANGED;
        end else begin
          release_entry(v.ways[hit_way].entry);
          v.ways[hit_way] = '0;
          outcome = OUTCOME_INVALIDATED;
        end
      end else begin
        e = find_region(region_of(target));
        if (e < 0) begin
          if (hit_way < 0) begin
            dropped++;
            outcome = OUTCOME_DROPPED;
          end else begin
            release_entry(v.ways[hit_way].entry);
            v.ways[hit_way] = '0;
            invalidated++;
            outcome = OUTCOME_LOST_REGION;
          end
          if (!reclaim_active)
            start_reclaim();
        end else begin
          if (hit_way >= 0) begin
            w = hit_way;
            outcome = OUTCOME_OVERWRITTEN;
          end else begin
            w = -1;
            for (int i = WAYS - 1; i >= 0; i--)
              if (!v.ways[i].valid)
                w = i;
            if (w < 0)
              w = victim(v.plru);
            outcome = OUTCOME_INSTALLED;
          end
          if (v.ways[w].valid)
            release_entry(v.ways[w].entry);
          take_entry(e, region_of(target));
          v.ways[w].valid = 1;
          v.ways[w].tag = tag;
          v.ways[w].slot = slot;
          v.ways[w].target = {target[47:2], 2'b00};
          v.ways[w].entry = e[6:0];
          v.plru = use_way(v.plru, w);
        end
      end

      last_changed = '0;
      if (outcome == OUTCOME_INVALIDATED || outcome == OUTCOME_LOST_REGION)
        last_changed[hit_way] = 1;
      else if (outcome == OUTCOME_OVERWRITTEN || outcome == OUTCOME_INSTALLED)
        last_changed[w] = 1;
      last_use = (outcome == OUTCOME_OVERWRITTEN || outcome == OUTCOME_INSTALLED);
      history[s].push_back(v);
      return outcome;
    endfunction

    // lookup on one version of a set

    function answer_t evaluate(version_t v, logic [47:0] address);
      answer_t a;
      logic [8:0] tag;
      int best;
      a = '0;
      tag = tag_of(address);
      best = -1;
      for (int w = 0; w < WAYS; w++)
        if (v.ways[w].valid && v.ways[w].tag == tag && v.ways[w].slot >= address[5:2])
          if (best < 0 || v.ways[w].slot < v.ways[best].slot)
            best = w;
      if (best >= 0) begin
        a.hit = 1;
        a.position = v.ways[best].slot;
        a.target = v.ways[best].target;
      end
      return a;
    endfunction

    function answer_t lookup(logic [47:0] address);
      return evaluate(current(set_of(address)), address);
    endfunction

    // versions a lookup may read: the one in place when every update up to floor_seq
    // was applied, through the newest one from updates up to newest_seq
    function void candidates(logic [47:0] address, int unsigned floor_seq, int unsigned newest_seq,
                             ref answer_t answers[$], ref int unsigned seqs[$]);
      int s;
      int first;
      s = set_of(address);
      first = 0;
      for (int i = 0; i < history[s].size(); i++)
        if (history[s][i].seq <= floor_seq)
          first = i;
      if (first > 0)
        history[s] = history[s][first:$];
      answers.delete();
      seqs.delete();
      for (int i = 0; i < history[s].size(); i++)
        if (i == 0 || history[s][i].seq <= newest_seq) begin
          answers.push_back(evaluate(history[s][i], address));
          seqs.push_back(history[s][i].seq);
        end
    endfunction

    // region counts keyed by value

    function void region_multiset(ref int unsigned counts[logic [33:0]]);
      counts.delete();
      for (int i = 0; i < regions; i++)
        if (table_entries[i].count != 0) begin
          if (counts.exists(table_entries[i].value))
            counts[table_entries[i].value] += table_entries[i].count;
          else
            counts[table_entries[i].value] = table_entries[i].count;
        end
    endfunction

    function int distinct_regions();
      int unsigned counts[logic [33:0]];
      region_multiset(counts);
      return counts.num();
    endfunction

  endclass

endpackage
