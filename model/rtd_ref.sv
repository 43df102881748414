// Reference model of Trapani-RTD: tables, records, registers and aging rules
package rtd_ref_pkg;

  import rtd_pkg::*;

  // an edge number later than any run reaches
  localparam int NEVER = 32'h3fff_ffff;

  localparam logic [31:0] ID_VALUE = {16'h5254, 8'(SLICES), 8'(LINKS)};
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;
  localparam logic [31:0] THRESHOLD_RESET = 32'd1;

  typedef logic [LANE_W-1:0] lane_t;
  typedef logic [BEAT_W-1:0] beat_t;
  typedef logic [LINKS-1:0] links_t;
  typedef logic [CHIP_LINKS-1:0] wide_t;

  // register map
  typedef enum int {
    REG_UNMAPPED,
    REG_ID,
    REG_AGING,
    REG_REVISION,
    REG_THRESHOLD,
    REG_ENABLE,
    REG_BEATS,
    REG_RECORDS,
    REG_CLEARS,
    REG_DROPPED
  } reg_kind_t;

  function automatic reg_kind_t reg_kind(logic [11:0] address);
    int word;
    word = int'(address);
    if (word[1:0] != 2'b00) begin
      return REG_UNMAPPED;
    end
    if (word == 12'h000) begin
      return REG_ID;
    end
    if (word == 12'h004) begin
      return REG_AGING;
    end
    if (word == 12'h008) begin
      return REG_REVISION;
    end
    if (word >= 12'h020 && word < 12'h020 + 4 * SLICES) begin
      return REG_THRESHOLD;
    end
    if (word >= 12'h040 && word < 12'h040 + 4 * ENABLE_WORDS) begin
      return REG_ENABLE;
    end
    if (word >= 12'h080 && word < 12'h080 + 16 * SLICES) begin
      case (word[3:2])
        2'd0: return REG_BEATS;
        2'd1: return REG_RECORDS;
        2'd2: return REG_CLEARS;
        default: return REG_DROPPED;
      endcase
    end
    return REG_UNMAPPED;
  endfunction

  function automatic int reg_index(logic [11:0] address);
    case (reg_kind(address))
      REG_THRESHOLD: return (int'(address) - 12'h020) / 4;
      REG_ENABLE: return (int'(address) - 12'h040) / 4;
      REG_BEATS, REG_RECORDS, REG_CLEARS, REG_DROPPED: return (int'(address) - 12'h080) / 16;
      default: return 0;
    endcase
  endfunction

  function automatic logic [11:0] reg_address(reg_kind_t kind, int index);
    case (kind)
      REG_ID: return 12'h000;
      REG_AGING: return 12'h004;
      REG_REVISION: return 12'h008;
      REG_THRESHOLD: return 12'(12'h020 + 4 * index);
      REG_ENABLE: return 12'(12'h040 + 4 * index);
      REG_BEATS: return 12'(12'h080 + 16 * index);
      REG_RECORDS: return 12'(12'h084 + 16 * index);
      REG_CLEARS: return 12'(12'h088 + 16 * index);
      REG_DROPPED: return 12'(12'h08C + 16 * index);
      default: return 12'hFFC;
    endcase
  endfunction

  function automatic logic [31:0] reg_mask(reg_kind_t kind);
    case (kind)
      REG_AGING: return 32'h00FF_FFFF;
      REG_THRESHOLD: return 32'((1 << THRESH_W) - 1);
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit reg_writable(reg_kind_t kind);
    return kind == REG_AGING || kind == REG_THRESHOLD || kind == REG_ENABLE;
  endfunction

  function automatic bit reg_counter(reg_kind_t kind);
    return kind == REG_BEATS || kind == REG_RECORDS || kind == REG_CLEARS || kind == REG_DROPPED;
  endfunction

  // Word accesses to mapped addresses only, and no writes to read-only
  // registers. A write to a counter clears it.
  function automatic bit access_allowed(bit write, logic [11:0] address, logic [2:0] size);
    reg_kind_t kind;
    kind = reg_kind(address);
    if (size != 3'd2 || kind == REG_UNMAPPED) begin
      return 1'b0;
    end
    return !write || reg_writable(kind) || reg_counter(kind);
  endfunction

  // Value history of one setting. A change takes effect at some edge in
  // [lo, hi]. A change cut short by a reset may or may not have happened, so
  // it stays open until a read of the register settles it.
  class rtd_setting;
    wide_t value[$];
    int lo[$];
    int hi[$];
    bit open[$];

    // the answer of the last call of values()
    wide_t found[$];

    function new(wide_t initial_value);
      value.push_back(initial_value);
      lo.push_back(0);
      hi.push_back(0);
      open.push_back(1'b0);
    endfunction

    function void set(wide_t new_value, int from, int to);
      value.push_back(new_value);
      lo.push_back(from);
      hi.push_back(to);
      open.push_back(1'b0);
    endfunction

    function void set_open(wide_t new_value, int from);
      value.push_back(new_value);
      lo.push_back(from);
      hi.push_back(NEVER);
      open.push_back(1'b1);
    endfunction

    // the open change of a write in progress, closed or dropped when it ends
    function void close_open(wide_t new_value, int to);
      for (int i = value.size() - 1; i > 0; i--) begin
        if (open[i] && value[i] == new_value) begin
          open[i] = 1'b0;
          hi[i] = to;
          return;
        end
      end
    endfunction

    function void drop_open(wide_t new_value);
      for (int i = value.size() - 1; i > 0; i--) begin
        if (open[i] && value[i] == new_value) begin
          value.delete(i);
          lo.delete(i);
          hi.delete(i);
          open.delete(i);
          return;
        end
      end
    endfunction

    function wide_t latest();
      return value[value.size() - 1];
    endfunction

    // last edge at which entry i can still be in effect
    function int ends(int i);
      for (int j = i + 1; j < value.size(); j++) begin
        if (!open[j]) begin
          return hi[j];
        end
      end
      return NEVER;
    endfunction

    // the values that can have been in effect at some edge in [from, to], left in found
    function void values(int from, int to);
      found.delete();
      for (int i = 0; i < value.size(); i++) begin
        if (lo[i] <= to && ends(i) >= from) begin
          bit seen;
          seen = 1'b0;
          foreach (found[f]) begin
            if (found[f] == value[i]) begin
              seen = 1'b1;
            end
          end
          if (!seen) begin
            found.push_back(value[i]);
          end
        end
      end
    endfunction

    function bit possible(wide_t observed, int from, int to);
      values(from, to);
      foreach (found[f]) begin
        if (found[f] == observed) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // A read that returned observed by edge to settles the open changes
    function void settle(wide_t observed, int to);
      for (int i = value.size() - 1; i > 0; i--) begin
        if (open[i] && lo[i] <= to) begin
          if (value[i] == observed) begin
            open[i] = 1'b0;
            hi[i] = to;
            return;
          end
          value.delete(i);
          lo.delete(i);
          hi.delete(i);
          open.delete(i);
        end
      end
    endfunction

    // entries that ended before edge limit are no longer asked for
    function void prune(int limit);
      while (value.size() > 1 && !open[1] && hi[1] < limit && ends(0) < limit) begin
        value.delete(0);
        lo.delete(0);
        hi.delete(0);
        open.delete(0);
      end
    endfunction
  endclass

  // One counter event, by the edge at which the ports accepted its cause
  typedef struct {
    int epoch;
    int accepted;
  } event_t;

  // A counter clear over the edges [first, last] of its AHB transfer, or the
  // wrap bench's preset, which starts the counter at value instead of 0. A
  // clear that a reset cut short may or may not have been made.
  typedef struct {
    int epoch;
    int first;
    int last;
    bit maybe;
    logic [31:0] value;
  } zeroing_t;

  class rtd_ref;
    lane_t lanes[SLICES][LINKS][GROUPS];

    rtd_setting aging;
    rtd_setting threshold[SLICES];
    rtd_setting enable[ENABLE_WORDS];
    rtd_setting link_state;

    // results of the last question about settings
    links_t usable[$];
    int levels[$];
    lane_t options[$];

    // aging: edge of the last beat of each link and block in this epoch, and
    // whether that beat's block has been cleared since
    int last_beat[SLICES][LINKS][BLOCKS];
    bit cleared[SLICES][LINKS][BLOCKS];

    // counter events and clears by kind and slice
    event_t events[4][SLICES][$];
    zeroing_t zeroings[4][SLICES][$];
    int epoch;

    // the ranges that the last counter_fits() allowed
    string allowed;

    function new();
      aging = new('0);
      foreach (threshold[k]) begin
        threshold[k] = new(wide_t'(THRESHOLD_RESET));
      end
      foreach (enable[w]) begin
        enable[w] = new('0);
      end
      link_state = new('0);
      epoch = 0;
      clear_tables();
    endfunction

    function void clear_tables();
      foreach (lanes[k, l, g]) begin
        lanes[k][l][g] = '0;
      end
      foreach (last_beat[k, l, b]) begin
        last_beat[k][l][b] = -1;
        cleared[k][l][b] = 1'b0;
      end
    endfunction

    // Core reset: tables cleared, every aging counter expired with nothing
    // pending, settings and counters back to their reset values
    function void core_reset(int at);
      epoch++;
      clear_tables();
      aging.set('0, at, at);
      foreach (threshold[k]) begin
        threshold[k].set(wide_t'(THRESHOLD_RESET), at, at);
      end
      foreach (enable[w]) begin
        enable[w].set('0, at, at);
      end
    endfunction

    // The aging period's history is kept whole, since a block's last beat
    // can lie far back.
    function void prune_settings(int limit);
      link_state.prune(limit);
      foreach (threshold[k]) begin
        threshold[k].prune(limit);
      end
      foreach (enable[w]) begin
        enable[w].prune(limit);
      end
    endfunction

    function rtd_setting setting(reg_kind_t kind, int index);
      case (kind)
        REG_AGING: return aging;
        REG_THRESHOLD: return threshold[index];
        REG_ENABLE: return enable[index];
        default: return null;
      endcase
    endfunction

    // settings
    function void usable_values(int slice, int from, int to);
      wide_t states[$];
      wide_t words[$];
      int sizes[$];
      int first_word;
      int last_word;
      int combinations;
      link_state.values(from, to);
      states = link_state.found;
      first_word = (slice * LINKS) / 32;
      last_word = (slice * LINKS + LINKS - 1) / 32;
      combinations = 1;
      for (int w = first_word; w <= last_word; w++) begin
        enable[w].values(from, to);
        sizes.push_back(enable[w].found.size());
        foreach (enable[w].found[f]) begin
          words.push_back(enable[w].found[f]);
        end
        combinations *= enable[w].found.size();
      end
      usable.delete();
      foreach (states[s]) begin
        // every combination of the words that cover this slice
        for (int c = 0; c < combinations; c++) begin
          wide_t mask;
          links_t candidate;
          int rest;
          int base;
          bit seen;
          mask = '0;
          rest = c;
          base = 0;
          for (int w = first_word; w <= last_word; w++) begin
            int size;
            size = sizes[w - first_word];
            mask[32 * w +: 32] = words[base + rest % size][31:0];
            rest = rest / size;
            base += size;
          end
          mask = mask & states[s];
          candidate = mask[slice * LINKS +: LINKS];
          seen = 1'b0;
          foreach (usable[u]) begin
            if (usable[u] == candidate) begin
              seen = 1'b1;
            end
          end
          if (!seen) begin
            usable.push_back(candidate);
          end
        end
      end
    endfunction

    function void threshold_values(int slice, int from, int to);
      threshold[slice].values(from, to);
      levels.delete();
      foreach (threshold[slice].found[v]) begin
        levels.push_back(int'(threshold[slice].found[v][THRESH_W-1:0]));
      end
    endfunction

    // smallest non-zero aging period that can have been in effect, or 0
    function int shortest_period(int from, int to);
      int shortest;
      aging.values(from, to);
      shortest = 0;
      foreach (aging.found[v]) begin
        int period;
        period = int'(aging.found[v][23:0]);
        if (period != 0 && (shortest == 0 || period < shortest)) begin
          shortest = period;
        end
      end
      return shortest;
    endfunction

    // the edge from which the aging period has not changed
    function int aging_settled();
      int edge_from;
      edge_from = 0;
      foreach (aging.hi[i]) begin
        if (aging.hi[i] > edge_from) begin
          edge_from = aging.hi[i];
        end
      end
      return edge_from;
    endfunction

    // table and records
    function void apply(int slice, int link, int group, lane_t lane);
      lanes[slice][link][group] = lane;
    endfunction

    // every flag word that the settings in effect over [from, to] allow, left in options
    function void flag_options(int slice, int group, int from, int to);
      usable_values(slice, from, to);
      threshold_values(slice, from, to);
      options.delete();
      foreach (usable[u]) begin
        int counts[LANE_W];
        for (int d = 0; d < LANE_W; d++) begin
          counts[d] = 0;
          for (int l = 0; l < LINKS; l++) begin
            if (usable[u][l] && lanes[slice][l][group][d]) begin
              counts[d]++;
            end
          end
        end
        foreach (levels[t]) begin
          lane_t word;
          bit seen;
          for (int d = 0; d < LANE_W; d++) begin
            word[d] = counts[d] < levels[t];
          end
          seen = 1'b0;
          foreach (options[o]) begin
            if (options[o] == word) begin
              seen = 1'b1;
            end
          end
          if (!seen) begin
            options.push_back(word);
          end
        end
      end
    endfunction

    function beat_t record_beat(int link, int group, lane_t payload, bit clear);
      beat_t beat;
      beat = '0;
      beat[LANE_LSB +: LANE_W] = payload;
      beat[GROUP_LSB +: GROUP_W] = GROUP_W'(group);
      beat[LINK_LSB +: LINK_W] = LINK_W'(link);
      beat[FLAG_BIT] = clear;
      return beat;
    endfunction

    // aging
    function void refresh(int slice, int link, int group, int at);
      last_beat[slice][link][group / 4] = at;
      cleared[slice][link][group / 4] = 1'b0;
    endfunction

    // A clear needs three ticks after the block's last beat, the first at
    // least one edge after it and the others a period of counted cycles
    // apart. counted is the most cycles the north band can have counted
    // between that beat and the third tick.
    function string clear_fault(int slice, int link, int block, int counted, int period);
      if (last_beat[slice][link][block] < 0) begin
        return "no beat of this block since the core reset";
      end
      if (cleared[slice][link][block]) begin
        return "block already cleared since its last beat";
      end
      if (period == 0) begin
        return "aging was stopped";
      end
      if (counted < 2 * period + 1) begin
        return $sformatf("at most %0d counted cycles since the last beat, period %0d", counted, period);
      end
      return "";
    endfunction

    // counters
    function int kind_slot(reg_kind_t kind);
      case (kind)
        REG_BEATS: return 0;
        REG_RECORDS: return 1;
        REG_CLEARS: return 2;
        default: return 3;
      endcase
    endfunction

    function void count(reg_kind_t kind, int slice, int accepted);
      event_t item;
      item.epoch = epoch;
      item.accepted = accepted;
      events[kind_slot(kind)][slice].push_back(item);
    endfunction

    function void clear_counter(reg_kind_t kind, int slice, int first, int last, bit maybe,
                                logic [31:0] value = '0);
      zeroing_t item;
      item.epoch = epoch;
      item.first = first;
      item.last = last;
      item.maybe = maybe;
      item.value = value;
      zeroings[kind_slot(kind)][slice].push_back(item);
    endfunction

    // events of an epoch that surely (after last, up to from) or possibly
    // (after first - 2, up to to) fall between a clear and a read
    function void window_counts(int slot, int slice, int read_epoch, int first, int last, int from, int to,
                                output longint low, output longint high);
      low = 0;
      high = 0;
      for (int i = 0; i < events[slot][slice].size(); i++) begin
        if (events[slot][slice][i].epoch == read_epoch) begin
          if (events[slot][slice][i].accepted > last && events[slot][slice][i].accepted <= from) begin
            low++;
          end
          if (events[slot][slice][i].accepted > first - 2 && events[slot][slice][i].accepted <= to) begin
            high++;
          end
        end
      end
    endfunction

    // A read over the edges [first, last] of its transfer. Events accepted
    // before its address phase are in the snapshot and those accepted after
    // its last edge are not, and likewise for a clear. The read is checked
    // against the last sure clear of the epoch, or the epoch's start, and
    // against each clear after it that may have been made.
    function bit counter_fits(reg_kind_t kind, int slice, int read_epoch, int first, int last,
                              logic [31:0] observed);
      int slot;
      int sure;
      bit fits;
      slot = kind_slot(kind);
      sure = -1;
      for (int i = 0; i < zeroings[slot][slice].size(); i++) begin
        if (zeroings[slot][slice][i].epoch == read_epoch && zeroings[slot][slice][i].first < first
            && !zeroings[slot][slice][i].maybe) begin
          sure = i;
        end
      end
      fits = 1'b0;
      allowed = "";
      for (int i = sure; i < zeroings[slot][slice].size(); i++) begin
        zeroing_t origin;
        longint low;
        longint high;
        logic [31:0] delta;
        if (i < 0) begin
          origin.first = -1;
          origin.last = -1;
          origin.value = '0;
        end else if (i == sure
                     || zeroings[slot][slice][i].epoch == read_epoch && zeroings[slot][slice][i].first < first) begin
          origin = zeroings[slot][slice][i];
        end else begin
          continue;
        end
        window_counts(slot, slice, read_epoch, origin.first, origin.last, first - 2, last, low, high);
        delta = observed - origin.value;
        if (longint'(delta) >= low && longint'(delta) <= high) begin
          fits = 1'b1;
        end
        allowed = {allowed, $sformatf(" %h + %0d to %0d", origin.value, low, high)};
      end
      return fits;
    endfunction
  endclass

endpackage
