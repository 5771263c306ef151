package vps_bench_pkg;

  import vps_pkg::*;
  import vps_model_pkg::*;

  localparam realtime NEVER = 1.0e15;

  typedef enum int {
    KIND_NOTHING,
    KIND_RECORDS,
    KIND_CLIP
  } kind_t;

  function automatic kind_t outcome_kind(outcome_t outcome);
    if (outcome.overflow_mask != '0) begin
      return KIND_CLIP;
    end
    if (outcome.record_mask != '0) begin
      return KIND_RECORDS;
    end
    return KIND_NOTHING;
  endfunction

  function automatic int count_ones(logic [15:0] mask);
    int total;
    total = 0;
    for (int i = 0; i < 16; i++) begin
      total += int'(mask[i]);
    end
    return total;
  endfunction

  function automatic int nth_viewport(logic [15:0] mask, int index);
    int seen;
    seen = 0;
    for (int v = 0; v < 16; v++) begin
      if (mask[v]) begin
        if (seen == index) begin
          return v;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic string describe_record(logic [REC_W-1:0] record);
    return $sformatf("vp %0d ctx %0d serial %0d last %0b box x %0d..%0d y %0d..%0d A0 %h B0 %h C0 %h",
                     record[REC_VIEWPORT_LSB +: 4], record[REC_CONTEXT_LSB +: 3],
                     record[REC_SERIAL_LSB +: 8], record[REC_LAST_BIT],
                     $signed(record[REC_XMIN_LSB +: 16]), $signed(record[REC_XMAX_LSB +: 16]),
                     $signed(record[REC_YMIN_LSB +: 16]), $signed(record[REC_YMAX_LSB +: 16]),
                     record[0 +: SLOPE_W], record[SLOPE_W +: SLOPE_W],
                     record[2 * SLOPE_W +: CONST_W]);
  endfunction

  // viewport state of one context after some sequence of writes
  class StateVersion;
    logic [63:0] word [3][16];
    bit written [3][16][2];
    realtime addr_time;
    realtime okay_time;
    logic [11:0] address;

    function new();
      for (int r = 0; r < 3; r++) begin
        for (int v = 0; v < 16; v++) begin
          word[r][v] = '0;
          written[r][v][0] = 1'b0;
          written[r][v][1] = 1'b0;
        end
      end
      addr_time = 0.0;
      okay_time = 0.0;
      address = '0;
    endfunction

    function StateVersion clone();
      StateVersion copy;
      copy = new();
      for (int r = 0; r < 3; r++) begin
        for (int v = 0; v < 16; v++) begin
          copy.word[r][v] = word[r][v];
          copy.written[r][v][0] = written[r][v][0];
          copy.written[r][v][1] = written[r][v][1];
        end
      end
      return copy;
    endfunction
  endclass

  class ContextHistory;
    StateVersion versions[$];
    int floor_index;

    function new();
      StateVersion first;
      first = new();
      versions.push_back(first);
      floor_index = 0;
    endfunction
  endclass

  // sram contents as versions per context, with the time window of each write
  class StateHistory;
    ContextHistory contexts[8];

    function new();
      for (int c = 0; c < 8; c++) begin
        contexts[c] = new();
      end
    endfunction

    function int begin_write(logic [11:0] address, logic [31:0] data, realtime addr_time);
      StateVersion next;
      int c;
      int v;
      int r;
      int h;
      c = int'(address[9:7]);
      v = int'(address[6:3]);
      r = int'(address[11:10]);
      h = int'(address[2]);
      next = contexts[c].versions[contexts[c].versions.size() - 1].clone();
      next.word[r][v][h * 32 +: 32] = data;
      next.written[r][v][h] = 1'b1;
      next.addr_time = addr_time;
      next.okay_time = NEVER;
      next.address = address;
      contexts[c].versions.push_back(next);
      return contexts[c].versions.size() - 1;
    endfunction

    function void complete_write(int c, int index, realtime okay_time);
      contexts[c].versions[index].okay_time = okay_time;
    endfunction

    function int lowest_version(int c, realtime first_time);
      int low;
      low = 0;
      for (int k = 0; k < contexts[c].versions.size(); k++) begin
        if (contexts[c].versions[k].okay_time < first_time) begin
          low = k;
        end
      end
      return low;
    endfunction

    function context_state_t state(int c, int k);
      context_state_t result;
      StateVersion version;
      version = contexts[c].versions[k];
      for (int v = 0; v < 16; v++) begin
        result[v] = state_from_words(version.word[0][v], version.word[1][v], version.word[2][v]);
      end
      return result;
    endfunction

    function logic [15:0] programmed(int c, int k);
      logic [15:0] mask;
      StateVersion version;
      version = contexts[c].versions[k];
      for (int v = 0; v < 16; v++) begin
        mask[v] = 1'b1;
        for (int r = 0; r < 3; r++) begin
          mask[v] = mask[v] & version.written[r][v][0] & version.written[r][v][1];
        end
      end
      return mask;
    endfunction

    // the values that a read may return, or none when the word was never written
    function void read_values(logic [11:0] address, realtime addr_time, ref logic [31:0] values[$]);
      int c;
      int v;
      int r;
      int h;
      int low;
      StateVersion version;
      c = int'(address[9:7]);
      v = int'(address[6:3]);
      r = int'(address[11:10]);
      h = int'(address[2]);
      values.delete();
      low = lowest_version(c, addr_time);
      for (int k = low; k < contexts[c].versions.size(); k++) begin
        version = contexts[c].versions[k];
        if (!version.written[r][v][h]) begin
          values.delete();
          return;
        end
        values.push_back(version.word[r][v][h * 32 +: 32]);
      end
    endfunction

    // writes that may not have landed and that no answered write has replaced since
    function void unsettled(int c, ref logic [11:0] addresses[$]);
      bit replaced;
      addresses.delete();
      for (int k = 1; k < contexts[c].versions.size(); k++) begin
        if (contexts[c].versions[k].okay_time >= NEVER) begin
          replaced = 1'b0;
          for (int j = k + 1; j < contexts[c].versions.size(); j++) begin
            if (contexts[c].versions[j].okay_time < NEVER &&
                contexts[c].versions[j].address == contexts[c].versions[k].address) begin
              replaced = 1'b1;
            end
          end
          if (!replaced) begin
            addresses.push_back(contexts[c].versions[k].address);
          end
        end
      end
    endfunction

    function string describe_versions(int c, realtime around);
      string text;
      StateVersion version;
      text = $sformatf("context %0d writes:", c);
      for (int k = 1; k < contexts[c].versions.size(); k++) begin
        version = contexts[c].versions[k];
        if (version.addr_time > around - 300.0 && version.addr_time < around + 300.0) begin
          text = {text, $sformatf(" [%0d %h at %0.3f okay %0.3f]", k, version.address,
                                  version.addr_time, version.okay_time)};
        end
      end
      return text;
    endfunction

    function logic [31:0] latest(logic [11:0] address);
      int c;
      StateVersion version;
      c = int'(address[9:7]);
      version = contexts[c].versions[contexts[c].versions.size() - 1];
      return version.word[int'(address[11:10])][int'(address[6:3])][int'(address[2]) * 32 +: 32];
    endfunction
  endclass

  // a triangle taken on the primitive port, or a piece of a clip answer
  class Primitive;
    int id;
    bit piece;
    triple_t x;
    triple_t y;
    logic [15:0] tag;
    logic multicast;
    logic [2:0] ctx;
    realtime first_time;
    realtime last_time;
    int low_version;
    int considered;
    realtime pin_time;
    int version[$];
    outcome_t outcome[$];
    int matched;
    bit floor_failed;
    bit requested;
    bit answered;
    bit split_failed;
    Primitive pieces[$];
    Primitive family[$];
    Primitive parent;
    int drops[$];

    function new();
      id = 0;
      piece = 1'b0;
      x = '0;
      y = '0;
      tag = '0;
      multicast = 1'b0;
      ctx = '0;
      first_time = 0.0;
      last_time = 0.0;
      low_version = 0;
      considered = -1;
      pin_time = NEVER;
      matched = 0;
      floor_failed = 1'b0;
      requested = 1'b0;
      answered = 1'b0;
      split_failed = 1'b0;
      parent = null;
    endfunction

    // no later write can reach it: it was issued before something seen at the ports
    function bit settled();
      return piece || pin_time < NEVER;
    endfunction

    function bit has_kind(kind_t kind);
      foreach (outcome[i]) begin
        if (outcome_kind(outcome[i]) == kind) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit all_kind(kind_t kind);
      foreach (outcome[i]) begin
        if (outcome_kind(outcome[i]) != kind) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function void keep_kind(kind_t kind, bit keep);
      int versions_kept[$];
      outcome_t outcomes_kept[$];
      foreach (outcome[i]) begin
        if ((outcome_kind(outcome[i]) == kind) == keep) begin
          versions_kept.push_back(version[i]);
          outcomes_kept.push_back(outcome[i]);
        end
      end
      version = versions_kept;
      outcome = outcomes_kept;
    endfunction

    function bit uses(int k);
      foreach (version[i]) begin
        if (version[i] == k) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function string describe();
      return $sformatf("%s %0d ctx %0d tag %h%s", piece ? "piece of triangle" : "triangle", id,
                       ctx, tag, multicast ? " multicast" : "");
    endfunction

    function string details();
      string text;
      text = $sformatf("x %h y %h taken %0.3f..%0.3f ns", x, y, first_time, last_time);
      if (pin_time < NEVER) begin
        text = {text, $sformatf(", issued before %0.3f ns", pin_time)};
      end
      text = {text, ", versions"};
      foreach (version[i]) begin
        text = {text, $sformatf(" %0d", version[i])};
      end
      return text;
    endfunction
  endclass

  // predicted record and clip streams, and the checks against what the design sends
  class Scoreboard;
    StateHistory history;
    Primitive entries[$];
    string messages[$];
    logic [7:0] serial;
    int clip_errors;
    int clip_errors_open;
    int triangles;
    int records_matched;
    int clips;
    int pieces_taken;
    int ambiguous;

    function new(StateHistory states);
      history = states;
      serial = '0;
      clip_errors = 0;
      clip_errors_open = 0;
      triangles = 0;
      records_matched = 0;
      clips = 0;
      pieces_taken = 0;
      ambiguous = 0;
    endfunction

    function void fail(string text);
      messages.push_back(text);
    endfunction

    function void reset();
      entries.delete();
      serial = '0;
      clear_clip_errors();
    endfunction

    function void clear_clip_errors();
      clip_errors = 0;
      clip_errors_open = 0;
    endfunction

    function void add_version(Primitive p, int k);
      logic [15:0] selected;
      logic [15:0] missing;
      selected = selected_viewports(p.tag, p.multicast);
      missing = selected & ~history.programmed(int'(p.ctx), k);
      if (missing != '0) begin
        fail($sformatf("bench: %s selects viewports %h without programmed state", p.describe(),
                       missing));
      end
      p.version.push_back(k);
      p.outcome.push_back(evaluate_primitive(p.x, p.y, p.tag, p.multicast,
                                             history.state(int'(p.ctx), k)));
    endfunction

    // a triangle may take any version from the last one answered before it was taken up to
    // the last one whose address phase precedes its issue, which is bounded by what the
    // ports show of it or of a younger triangle
    function void extend(Primitive p, realtime bound);
      ContextHistory context_history;
      if (p.piece) begin
        return;
      end
      if (p.pin_time < bound) begin
        bound = p.pin_time;
      end
      context_history = history.contexts[int'(p.ctx)];
      while (p.considered + 1 < context_history.versions.size() &&
             context_history.versions[p.considered + 1].addr_time < bound) begin
        p.considered++;
        add_version(p, p.considered);
      end
    endfunction

    function void pin(Primitive p, realtime issued);
      int versions_kept[$];
      outcome_t outcomes_kept[$];
      if (p.settled()) begin
        return;
      end
      extend(p, issued);
      p.pin_time = issued;
      foreach (p.version[i]) begin
        if (history.contexts[int'(p.ctx)].versions[p.version[i]].addr_time < issued) begin
          versions_kept.push_back(p.version[i]);
          outcomes_kept.push_back(p.outcome[i]);
        end
      end
      if (versions_kept.size() == 0) begin
        fail($sformatf("%s: no state version fits both its order and the time it was issued",
                       p.describe()));
        return;
      end
      p.version = versions_kept;
      p.outcome = outcomes_kept;
      if (p.version.size() > 1) begin
        ambiguous++;
      end
    endfunction

    function Primitive add_triangle(triple_t x, triple_t y, logic [15:0] tag, logic multicast,
                                    logic [2:0] ctx, realtime first_time, realtime last_time);
      Primitive p;
      p = new();
      triangles++;
      p.id = triangles;
      p.x = x;
      p.y = y;
      p.tag = tag;
      p.multicast = multicast;
      p.ctx = ctx;
      p.first_time = first_time;
      p.last_time = last_time;
      p.low_version = history.lowest_version(int'(ctx), first_time);
      p.considered = p.low_version - 1;
      extend(p, $realtime);
      entries.push_back(p);
      return p;
    endfunction

    function void apply_floor(Primitive p);
      int versions_kept[$];
      outcome_t outcomes_kept[$];
      int floor_index;
      floor_index = history.contexts[int'(p.ctx)].floor_index;
      foreach (p.version[i]) begin
        if (p.version[i] >= floor_index) begin
          versions_kept.push_back(p.version[i]);
          outcomes_kept.push_back(p.outcome[i]);
        end
      end
      if (versions_kept.size() == 0) begin
        if (p.floor_failed) begin
          return;
        end
        p.floor_failed = 1'b1;
        fail($sformatf("%s: every state it may see is older than one an earlier triangle of its context saw",
                       p.describe()));
        return;
      end
      p.version = versions_kept;
      p.outcome = outcomes_kept;
    endfunction

    // every piece of one clip and the clipped triangle use one version
    function void restrict_versions(Primitive p, Primitive source);
      int versions_kept[$];
      outcome_t outcomes_kept[$];
      foreach (p.version[i]) begin
        if (source.uses(p.version[i])) begin
          versions_kept.push_back(p.version[i]);
          outcomes_kept.push_back(p.outcome[i]);
        end
      end
      if (versions_kept.size() == 0) begin
        if (!source.parent.split_failed) begin
          source.parent.split_failed = 1'b1;
          fail($sformatf("the pieces of %s do not all see one state version",
                         source.parent.describe()));
          fail($sformatf("  %s", source.details()));
          fail($sformatf("  %s", p.details()));
        end
        return;
      end
      p.version = versions_kept;
      p.outcome = outcomes_kept;
    endfunction

    function void share_versions(Primitive p);
      if (p.parent == null) begin
        return;
      end
      restrict_versions(p.parent, p);
      foreach (p.parent.family[i]) begin
        if (p.parent.family[i] != p) begin
          restrict_versions(p.parent.family[i], p);
        end
      end
    endfunction

    // a piece that overflows again is dropped, counted once the version of the clip is known
    function void count_drops(Primitive p);
      int dropping;
      foreach (p.family[i]) begin
        dropping = 0;
        foreach (p.version[k]) begin
          foreach (p.family[i].drops[j]) begin
            if (p.family[i].drops[j] == p.version[k]) begin
              dropping++;
            end
          end
        end
        if (dropping == p.version.size()) begin
          if (clip_errors < 16'hFFFF) begin
            clip_errors++;
          end
        end else if (dropping > 0) begin
          clip_errors_open++;
        end
      end
    endfunction

    function void retire(Primitive p);
      int lowest;
      lowest = p.version[0];
      foreach (p.version[i]) begin
        if (p.version[i] < lowest) begin
          lowest = p.version[i];
        end
      end
      if (!p.piece && lowest > history.contexts[int'(p.ctx)].floor_index) begin
        history.contexts[int'(p.ctx)].floor_index = lowest;
      end
      if (p.family.size() > 0) begin
        count_drops(p);
      end
    endfunction

    // retire what is decided at the head; with a time, the head was issued before it
    function void advance(realtime issued = NEVER);
      Primitive p;
      while (entries.size() > 0) begin
        p = entries[0];
        if (issued < NEVER) begin
          pin(p, issued);
        end else begin
          extend(p, $realtime);
        end
        apply_floor(p);
        if (p.all_kind(KIND_NOTHING)) begin
          if (!p.settled()) begin
            break;
          end
          retire(p);
          void'(entries.pop_front());
          continue;
        end
        // pieces go ahead of their triangle as they arrive, so that their records may
        // leave before the answer is complete
        if (p.all_kind(KIND_CLIP) && p.pieces.size() > 0) begin
          void'(entries.pop_front());
          entries.push_front(p);
          for (int i = p.pieces.size() - 1; i >= 0; i--) begin
            entries.push_front(p.pieces[i]);
          end
          p.pieces.delete();
          continue;
        end
        if (p.all_kind(KIND_CLIP) && p.answered) begin
          retire(p);
          void'(entries.pop_front());
          continue;
        end
        break;
      end
    endfunction

    function logic [REC_W-1:0] expected_record(Primitive p, int candidate, int index);
      int v;
      int total;
      total = count_ones(p.outcome[candidate].record_mask);
      v = nth_viewport(p.outcome[candidate].record_mask, index);
      if (v < 0) begin
        return '0;
      end
      return assemble_record(p.outcome[candidate].tile_record[v], 4'(v), p.ctx, serial,
                             index == total - 1);
    endfunction

    // the versions of the context under which the design's record would be right
    function string matching_versions(Primitive p, logic [REC_W-1:0] data);
      string text;
      Primitive probe;
      probe = new();
      probe.x = p.x;
      probe.y = p.y;
      probe.tag = p.tag;
      probe.multicast = p.multicast;
      probe.ctx = p.ctx;
      probe.matched = p.matched;
      text = "";
      for (int k = 0; k < history.contexts[int'(p.ctx)].versions.size(); k++) begin
        probe.version.delete();
        probe.version.push_back(k);
        probe.outcome.delete();
        probe.outcome.push_back(evaluate_primitive(p.x, p.y, p.tag, p.multicast,
                                                   history.state(int'(p.ctx), k)));
        if (outcome_kind(probe.outcome[0]) == KIND_RECORDS &&
            expected_record(probe, 0, p.matched) == data) begin
          text = {text, $sformatf(" %0d", k)};
        end
      end
      return (text == "") ? "no version" : {"version", text};
    endfunction

    // a record that the ports showed from the clock edge at time shown
    function void on_record(logic [REC_W-1:0] data, realtime shown);
      Primitive p;
      int matching[$];
      int first_records;
      int versions_kept[$];
      outcome_t outcomes_kept[$];
      bit complete;
      forever begin
        advance(shown);
        if (entries.size() == 0) begin
          fail($sformatf("record with none expected: %s", describe_record(data)));
          return;
        end
        p = entries[0];
        if (p.all_kind(KIND_CLIP)) begin
          fail($sformatf("record before the answer of the clip of %s: %s", p.describe(),
                         describe_record(data)));
          fail($sformatf("  %s", p.details()));
          return;
        end
        if (p.has_kind(KIND_CLIP)) begin
          p.keep_kind(KIND_CLIP, 1'b0);
        end
        matching.delete();
        first_records = -1;
        foreach (p.outcome[i]) begin
          if (outcome_kind(p.outcome[i]) == KIND_RECORDS) begin
            if (first_records < 0) begin
              first_records = i;
            end
            if (expected_record(p, i, p.matched) == data) begin
              matching.push_back(i);
            end
          end
        end
        if (matching.size() == 0 && p.has_kind(KIND_NOTHING)) begin
          p.keep_kind(KIND_NOTHING, 1'b1);
          share_versions(p);
          continue;
        end
        if (matching.size() == 0) begin
          fail($sformatf("record mismatch for %s record %0d: got %s, expected %s", p.describe(),
                         p.matched, describe_record(data),
                         describe_record(expected_record(p, first_records, p.matched))));
          if (expected_record(p, first_records, p.matched) != data) begin
            fail($sformatf("  got      %h", data));
            fail($sformatf("  expected %h", expected_record(p, first_records, p.matched)));
          end
          fail($sformatf("  %s", p.details()));
          fail($sformatf("  %s", history.describe_versions(int'(p.ctx), p.first_time)));
          fail($sformatf("  the record matches %s", matching_versions(p, data)));
          matching.push_back(first_records);
        end
        versions_kept.delete();
        outcomes_kept.delete();
        foreach (matching[i]) begin
          versions_kept.push_back(p.version[matching[i]]);
          outcomes_kept.push_back(p.outcome[matching[i]]);
        end
        p.version = versions_kept;
        p.outcome = outcomes_kept;
        share_versions(p);
        p.matched++;
        records_matched++;
        complete = 1'b1;
        foreach (p.outcome[i]) begin
          if (count_ones(p.outcome[i].record_mask) != p.matched) begin
            complete = 1'b0;
          end
        end
        if (complete) begin
          retire(p);
          void'(entries.pop_front());
          serial = serial + 8'd1;
        end
        return;
      end
    endfunction

    // the triangle that a clip request must belong to, or null; the request's first vertex
    // was taken at time first
    function Primitive on_clip_request(triple_t x, triple_t y, logic [15:0] tag, logic multicast,
                                       logic [2:0] ctx, logic [15:0] overflow, realtime first);
      Primitive p;
      int matching[$];
      advance();
      foreach (entries[i]) begin
        p = entries[i];
        pin(p, first);
        if (p.piece || p.requested || !p.has_kind(KIND_CLIP)) begin
          continue;
        end
        matching.delete();
        if (p.x == x && p.y == y && p.tag == tag && p.multicast == multicast && p.ctx == ctx) begin
          foreach (p.outcome[k]) begin
            if (outcome_kind(p.outcome[k]) == KIND_CLIP && p.outcome[k].overflow_mask == overflow) begin
              matching.push_back(k);
            end
          end
        end
        if (matching.size() == 0 && !p.all_kind(KIND_CLIP)) begin
          continue;
        end
        if (matching.size() == 0) begin
          fail($sformatf("clip request mismatch: got x %h y %h tag %h multicast %0b ctx %0d overflow %h, expected %s x %h y %h overflow %h",
                         x, y, tag, multicast, ctx, overflow, p.describe(), p.x, p.y,
                         p.outcome[0].overflow_mask));
          fail($sformatf("  %s", p.details()));
          p.requested = 1'b1;
          clips++;
          return p;
        end
        for (int j = 0; j < i; j++) begin
          if (!entries[j].piece && !entries[j].requested && entries[j].has_kind(KIND_CLIP)) begin
            entries[j].keep_kind(KIND_CLIP, 1'b0);
          end
        end
        p.keep_kind(KIND_CLIP, 1'b1);
        p.requested = 1'b1;
        clips++;
        return p;
      end
      fail($sformatf("clip request with none expected: x %h y %h tag %h ctx %0d overflow %h", x, y,
                     tag, ctx, overflow));
      return null;
    endfunction

    function void on_piece(Primitive clipped, Primitive piece);
      outcome_t outcome;
      if (clipped == null) begin
        return;
      end
      piece.piece = 1'b1;
      piece.id = clipped.id;
      piece.ctx = clipped.ctx;
      piece.parent = clipped;
      piece.pin_time = clipped.pin_time;
      foreach (clipped.version[k]) begin
        outcome = evaluate_primitive(piece.x, piece.y, piece.tag, piece.multicast,
                                     history.state(int'(piece.ctx), clipped.version[k]));
        if (outcome_kind(outcome) == KIND_CLIP) begin
          outcome = '0;
          piece.drops.push_back(clipped.version[k]);
        end
        piece.version.push_back(clipped.version[k]);
        piece.outcome.push_back(outcome);
      end
      pieces_taken++;
      clipped.pieces.push_back(piece);
      clipped.family.push_back(piece);
      advance();
    endfunction

    function void on_answer(Primitive clipped);
      if (clipped == null) begin
        return;
      end
      clipped.answered = 1'b1;
      advance();
    endfunction

    // nothing is left but triangles that make no record under any version they may take
    function bit idle();
      advance();
      foreach (entries[i]) begin
        extend(entries[i], $realtime);
        apply_floor(entries[i]);
        if (!entries[i].all_kind(KIND_NOTHING)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function string head_text();
      if (entries.size() == 0) begin
        return "nothing pending";
      end
      return $sformatf("%0d pending, head %s matched %0d of candidates %0d requested %0b answered %0b",
                       entries.size(), entries[0].describe(), entries[0].matched,
                       entries[0].version.size(), entries[0].requested, entries[0].answered);
    endfunction
  endclass

endpackage
