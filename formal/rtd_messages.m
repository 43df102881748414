-- Trapani-RTD spine-to-slice messages: one slice, one rule per core_clk edge

const
  RECORD_SLOTS: 12;
  CLEAR_RECORDS: 4;
  GRANT_RECORDS: 8;
  FIFO_BEATS: 24;
  HOLE_EDGES: 8;
  OUT_AGE: 5;
  TAGS: 2;
  ENTRIES: 2;

  -- entries that can expire; the others only take beats
  EXPIRING: 1;

  -- port registers before the current one that the north band compares
  RECENT: 5;

  -- response bounds, in edges with rec_ready high throughout
  PENDING_BOUND: 23;
  STARVE_BOUND: 22;
  WARM_EDGES: 6;

  -- longest outstanding hole, in edges after in_pause
  HOLE_BOUND: 6;

  -- earliest in_pause after a commit, in edges; the pipeline model assumes it
  PAUSE_AFTER_COMMIT: 7;

  -- 0 is the design; 1 grants the clear reserve away; 2 ends the hole when
  -- the marker is captured; 3 grants only while more than four slots would
  -- remain after the grant; 4 leaves out the north band's earlier port
  -- registers; 5 keeps the hole after its candidate is refreshed
  MUTANT: 0;

type
  Tag: 0..TAGS-1;
  Entry: 0..ENTRIES-1;
  Item: enum { I_NONE, I_BEAT, I_MARKER, I_CLEAR };

  Port: record
    item: Item;
    entry: Entry;
  end;

  Recent: record
    valid: boolean;
    entry: Entry;
  end;

  Slot: record
    item: Item;
    tag: Tag;
    entry: Entry;
  end;

  RecordBeat: record
    valid: boolean;
    tag: Tag;
    second: boolean;
  end;

  State: record
    -- north band
    nb_port: Port;
    nb_recent: array[0..RECENT-1] of Recent;
    nb_ready: boolean;
    nb_credits: 0..RECORD_SLOTS;
    nb_wanted: boolean;
    nb_marker_due: boolean;
    nb_hole_left: 0..HOLE_EDGES-1;

    -- input station
    st_in: Port;
    st_credit: boolean;
    st_pause: boolean;
    st_entry: Entry;

    -- slice, slot age 0 is the port register
    sl_slot: array[0..OUT_AGE+1] of Slot;
    sl_free: 0..RECORD_SLOTS;
    sl_grant: boolean;
    sl_pause: boolean;
    sl_outstanding: boolean;
    sl_candidate: Entry;
    sl_window: 0..HOLE_EDGES-1;
    sl_clears_left: 0..CLEAR_RECORDS-1;
    sl_clear_gap: 0..1;
    sl_sequence: boolean;
    sl_refreshed: array[Entry] of boolean;
    sl_pending: array[Entry] of boolean;
    sl_found: boolean;
    sl_found_entry: Entry;
    sl_tag: Tag;

    -- output station
    os_beat: RecordBeat;
    os_credit: boolean;

    -- south band, entry 0 is the rec_data register
    sb_fifo: array[0..FIFO_BEATS-1] of RecordBeat;
    sb_count: 0..FIFO_BEATS;
    sb_credit: boolean;

    -- monitors
    mon_tag: Tag;
    mon_second: boolean;
    mon_ready_dropped: boolean;
    mon_pending_wait: 0..PENDING_BOUND;
    mon_starve: 0..STARVE_BOUND;
    mon_busy: 0..WARM_EDGES;
    mon_since_commit: 0..PAUSE_AFTER_COMMIT;
    mon_hole_age: 0..HOLE_BOUND;
  end;

var
  s: State;

function is_update(slot: Slot): boolean;
begin
  return slot.item = I_BEAT | slot.item = I_CLEAR;
end;

function next_tag(tag: Tag): Tag;
begin
  return (tag + 1) % TAGS;
end;

function any_pending(): boolean;
begin
  return exists e: Entry do s.sl_pending[e] end;
end;

-- withdrawal terms of the north band, as in the current cycle
function port_refresh(): boolean;
begin
  return s.nb_port.item = I_BEAT & s.nb_port.entry = s.st_entry;
end;

function recent_refresh(): boolean;
begin
  if MUTANT = 4 then
    return false;
  end;
  return exists i: 0..RECENT-1 do s.nb_recent[i].valid & s.nb_recent[i].entry = s.st_entry end;
end;

function slice_withdraws(): boolean;
begin
  return s.sl_outstanding & s.sl_slot[0].item != I_MARKER & !s.sl_pending[s.sl_candidate];
end;

function records_held(): 0..64;
var
  total: 0..64;
begin
  total := s.sl_free + s.nb_credits + s.sl_clears_left;
  if s.sl_grant then total := total + 1; end;
  if s.st_credit then total := total + 1; end;
  if s.nb_port.item = I_BEAT then total := total + 1; end;
  if s.st_in.item = I_BEAT then total := total + 1; end;
  for i := 0 to OUT_AGE + 1 do
    if is_update(s.sl_slot[i]) then total := total + 1; end;
  end;
  if s.os_beat.valid & s.os_beat.second then total := total + 1; end;
  for i := 0 to FIFO_BEATS - 1 do
    if i < s.sb_count then
      if s.sb_fifo[i].second then total := total + 1; end;
    end;
  end;
  if s.sb_credit then total := total + 1; end;
  if s.os_credit then total := total + 1; end;
  return total;
end;

startstate "after the table clear"
begin
  undefine s;

  s.nb_port.item := I_NONE;
  for i := 0 to RECENT - 1 do
    s.nb_recent[i].valid := false;
  end;
  s.nb_ready := false;
  s.nb_credits := 0;
  s.nb_wanted := false;
  s.nb_marker_due := false;
  s.nb_hole_left := 0;

  s.st_in.item := I_NONE;
  s.st_credit := false;
  s.st_pause := false;

  for i := 0 to OUT_AGE + 1 do
    s.sl_slot[i].item := I_NONE;
  end;
  s.sl_free := RECORD_SLOTS;
  s.sl_grant := false;
  s.sl_pause := false;
  s.sl_outstanding := false;
  s.sl_window := 0;
  s.sl_clears_left := 0;
  s.sl_clear_gap := 0;
  s.sl_sequence := false;
  for e: Entry do
    s.sl_refreshed[e] := false;
    s.sl_pending[e] := false;
  end;
  s.sl_found := false;
  s.sl_tag := 0;

  s.os_beat.valid := false;
  s.os_credit := false;

  s.sb_count := 0;
  for i := 0 to FIFO_BEATS - 1 do
    s.sb_fifo[i].valid := false;
  end;
  s.sb_credit := false;

  s.mon_tag := 0;
  s.mon_second := false;
  s.mon_ready_dropped := false;
  s.mon_pending_wait := 0;
  s.mon_starve := 0;
  s.mon_busy := 0;
  s.mon_since_commit := PAUSE_AFTER_COMMIT;
  s.mon_hole_age := 0;
end;

-- cell: 0 idle, 1 a beat of entry, 2 a beat with a link field of LINKS or
-- more. expire: 0 nothing, e+1 entry e reaches expired at this edge.
-- The guards keep choices that change nothing from branching.
-- Ticks are left out. An entry may expire at any edge except the one after a
-- beat has acted on it, although its counter would need three more ticks.
-- The withdrawal relies on that one edge alone. At the edge of its own commit
-- it may expire again, standing for another entry that expires there.
ruleset cell: 0..2 do
ruleset entry: Entry do
ruleset ready: boolean do
ruleset expire: 0..EXPIRING do
rule "core_clk edge"
  (cell != 1 | !s.nb_ready -> entry = 0) &
  (cell = 2 -> s.nb_ready) &
  (expire > 0 -> !(s.sl_refreshed[expire-1]
                   | s.sl_slot[0].item = I_BEAT & s.sl_slot[0].entry = expire-1)
                 & (s.sl_pending[expire-1] -> s.sl_slot[0].item = I_MARKER
                                             & s.sl_candidate = expire-1))
==>
var
  n: State;
  accept: boolean;
  wanted: boolean;
  withdrawn: boolean;
  hole_due: boolean;
  hole_busy: boolean;
  marker_next: boolean;
  marker: boolean;
  commit: boolean;
  request: boolean;
  inject: boolean;
  grant: boolean;
  progress: boolean;
  credits: 0..RECORD_SLOTS+1;
  avail: 0..RECORD_SLOTS+1;
  count: 0..FIFO_BEATS+1;
  tag: Tag;
  head: RecordBeat;
begin
  n := s;

  -- north band accept and credits
  accept := cell != 0 & s.nb_ready;
  credits := s.nb_credits;
  if accept & cell = 1 then
    credits := credits - 1;
  end;
  if s.st_credit then
    credits := credits + 1;
  end;
  if credits > GRANT_RECORDS then
    error "in_credit beyond the granted credits";
  end;
  n.nb_credits := credits;

  -- north band hole request and withdrawal
  if s.st_pause & (s.nb_wanted | s.nb_marker_due) then
    error "in_pause while a hole request waits";
  end;
  -- The station's copy of the candidate is dropped two edges after the slice
  -- closes its hole, so a request that still wants one is a disagreement.
  wanted := s.nb_wanted | s.st_pause;
  if wanted & isundefined(s.st_entry) then
    error "north band keeps a hole that the slice has withdrawn";
  end;
  withdrawn := wanted & (port_refresh() | s.st_pause & recent_refresh());
  hole_due := wanted & !withdrawn;
  hole_busy := s.nb_marker_due | s.nb_hole_left > 1;
  marker_next := hole_due & !accept & !hole_busy;
  if s.nb_marker_due & accept then
    error "marker and beat in one slot";
  end;
  n.nb_ready := (s.nb_credits > 0 | s.st_credit) & !accept & !hole_busy & !hole_due;
  n.nb_wanted := hole_due & !marker_next;
  n.nb_marker_due := marker_next;

  -- north band port register and its history
  for i := RECENT - 1 to 1 by -1 do
    n.nb_recent[i] := s.nb_recent[i-1];
  end;
  undefine n.nb_recent[0];
  n.nb_recent[0].valid := s.nb_port.item = I_BEAT;
  if s.nb_port.item = I_BEAT then
    n.nb_recent[0].entry := s.nb_port.entry;
  end;
  undefine n.nb_port;
  if s.nb_marker_due then
    n.nb_port.item := I_MARKER;
    n.nb_hole_left := HOLE_EDGES - 1;
  else
    if accept & cell = 1 then
      n.nb_port.item := I_BEAT;
      n.nb_port.entry := entry;
    else
      n.nb_port.item := I_NONE;
    end;
    if s.nb_hole_left > 0 then
      n.nb_hole_left := s.nb_hole_left - 1;
    end;
  end;

  -- input station
  n.st_in := s.nb_port;
  n.st_credit := s.sl_grant;
  n.st_pause := s.sl_pause;
  if isundefined(s.sl_candidate) then
    undefine n.st_entry;
  else
    n.st_entry := s.sl_candidate;
  end;

  -- slice pipeline ages
  for i := OUT_AGE + 1 to 1 by -1 do
    n.sl_slot[i] := s.sl_slot[i-1];
  end;
  undefine n.sl_slot[1].entry;

  -- commit decision, one edge after the marker is captured
  tag := s.sl_tag;
  marker := s.sl_slot[0].item = I_MARKER;
  commit := false;
  if marker then
    if !s.sl_pending[s.sl_candidate] then
      error "hole passes unused";
    end;
    commit := (s.sl_outstanding | MUTANT = 2) & s.sl_pending[s.sl_candidate];
  end;
  if commit then
    n.sl_slot[1].item := I_CLEAR;
    n.sl_slot[1].tag := tag;
    tag := next_tag(tag);
  end;
  if commit & s.sl_clears_left > 0 then
    error "clear sequence committed while another issues";
  end;

  -- slice port slot
  inject := s.sl_clears_left > 0 & s.sl_clear_gap = 0;
  undefine n.sl_slot[0];
  n.sl_slot[0].item := I_NONE;
  if s.st_in.item = I_BEAT then
    if s.sl_window > 0 then
      error "beat inside a hole";
    end;
    if is_update(s.sl_slot[0]) then
      error "beat one edge after an update";
    end;
    if inject then
      error "beat and clear beat in one slot";
    end;
    n.sl_slot[0].item := I_BEAT;
    n.sl_slot[0].tag := tag;
    n.sl_slot[0].entry := s.st_in.entry;
    tag := next_tag(tag);
  elsif s.st_in.item = I_MARKER then
    if !s.sl_outstanding then
      error "marker reaches the slice with no outstanding hole";
    end;
    if is_update(s.sl_slot[0]) then
      error "marker one edge after an update";
    end;
    if inject then
      error "marker and clear beat in one slot";
    end;
    n.sl_slot[0].item := I_MARKER;
  elsif inject then
    n.sl_slot[0].item := I_CLEAR;
    n.sl_slot[0].tag := tag;
    tag := next_tag(tag);
  end;
  n.sl_tag := tag;

  -- clear sequencer
  if commit then
    n.sl_clears_left := CLEAR_RECORDS - 1;
    n.sl_clear_gap := 0;
  elsif inject then
    n.sl_clears_left := s.sl_clears_left - 1;
    n.sl_clear_gap := 1;
  else
    n.sl_clear_gap := 0;
  end;
  if n.sl_clears_left = 0 then
    n.sl_clear_gap := 0;
  end;
  n.sl_sequence := commit | (s.sl_sequence & s.sl_clears_left > 0);

  if s.st_in.item = I_MARKER then
    n.sl_window := HOLE_EDGES - 1;
  elsif s.sl_window > 0 then
    n.sl_window := s.sl_window - 1;
  end;

  -- pending entries, one edge after the port register
  for e: Entry do
    n.sl_refreshed[e] := false;
    if s.sl_slot[0].item = I_BEAT & s.sl_slot[0].entry = e then
      n.sl_refreshed[e] := true;
      n.sl_pending[e] := false;
    elsif expire = e + 1 then
      n.sl_pending[e] := true;
    elsif commit & s.sl_candidate = e then
      n.sl_pending[e] := false;
    end;
  end;

  -- registered priority encoder
  n.sl_found := false;
  undefine n.sl_found_entry;
  for e := ENTRIES - 1 to 0 by -1 do
    if s.sl_pending[e] then
      n.sl_found := true;
      n.sl_found_entry := e;
    end;
  end;

  -- record slots and grants
  avail := s.sl_free;
  if s.os_credit then
    avail := avail + 1;
  end;
  if avail > RECORD_SLOTS then
    error "out_credit with every record slot free";
  end;
  if commit then
    if avail < CLEAR_RECORDS then
      error "clear committed without its reserved record slots";
    end;
    avail := avail - CLEAR_RECORDS;
  end;
  if MUTANT = 1 then
    grant := avail > 0;
  elsif MUTANT = 3 then
    grant := avail > CLEAR_RECORDS + 1;
  else
    grant := avail > CLEAR_RECORDS;
  end;
  if grant then
    avail := avail - 1;
  end;
  n.sl_free := avail;
  n.sl_grant := grant;

  -- hole request, candidate and withdrawal
  request := s.sl_found & s.sl_free >= CLEAR_RECORDS & !s.sl_outstanding & !s.sl_sequence;
  n.sl_pause := request;
  if request then
    n.sl_candidate := s.sl_found_entry;
  end;
  if MUTANT = 2 then
    n.sl_outstanding := request | (s.sl_outstanding & s.st_in.item != I_MARKER & !slice_withdraws());
  elsif MUTANT = 5 then
    n.sl_outstanding := request | (s.sl_outstanding & !marker);
  else
    n.sl_outstanding := request | (s.sl_outstanding & !marker & !slice_withdraws());
  end;

  if request then
    n.mon_hole_age := 0;
  elsif n.sl_outstanding then
    if s.mon_hole_age = HOLE_BOUND then
      error "hole neither committed nor withdrawn within HOLE_BOUND edges";
    end;
    n.mon_hole_age := s.mon_hole_age + 1;
  else
    n.mon_hole_age := 0;
  end;

  if commit then
    n.mon_since_commit := 0;
  elsif s.mon_since_commit < PAUSE_AFTER_COMMIT then
    n.mon_since_commit := s.mon_since_commit + 1;
  end;
  if request & s.mon_since_commit < PAUSE_AFTER_COMMIT - 1 then
    error "in_pause sooner after a commit than the pipeline model assumes";
  end;

  -- output register to output station
  if is_update(s.sl_slot[OUT_AGE]) & is_update(s.sl_slot[OUT_AGE+1]) then
    error "two record beats for one output register";
  end;
  undefine n.os_beat;
  n.os_beat.valid := false;
  if is_update(s.sl_slot[OUT_AGE]) then
    n.os_beat.valid := true;
    n.os_beat.tag := s.sl_slot[OUT_AGE].tag;
    n.os_beat.second := false;
  elsif is_update(s.sl_slot[OUT_AGE+1]) then
    n.os_beat.valid := true;
    n.os_beat.tag := s.sl_slot[OUT_AGE+1].tag;
    n.os_beat.second := true;
  end;
  n.os_credit := s.sb_credit;

  -- south band
  n.mon_ready_dropped := s.mon_ready_dropped | !ready;
  count := s.sb_count;
  n.sb_credit := false;
  if ready & count > 0 then
    head := s.sb_fifo[0];
    if head.tag != s.mon_tag | head.second != s.mon_second then
      error "record beats leave out of update order";
    end;
    if head.second then
      n.mon_tag := next_tag(s.mon_tag);
    end;
    n.mon_second := !head.second;
    n.sb_credit := head.second;
    for i := 0 to FIFO_BEATS - 2 do
      n.sb_fifo[i] := s.sb_fifo[i+1];
    end;
    count := count - 1;
  end;
  if s.os_beat.valid then
    if !n.mon_ready_dropped & count != 0 then
      error "record beat queued although rec_ready was never low";
    end;
    if count = FIFO_BEATS then
      error "record FIFO overflow";
    end;
    n.sb_fifo[count] := s.os_beat;
    count := count + 1;
  end;
  for i := 0 to FIFO_BEATS - 1 do
    if i >= count then
      undefine n.sb_fifo[i];
      n.sb_fifo[i].valid := false;
    end;
  end;
  n.sb_count := count;

  -- bounded response with rec_ready high
  progress := commit | exists e: Entry do s.sl_pending[e] & !n.sl_pending[e] end;
  if ready & any_pending() & !progress then
    if s.mon_pending_wait = PENDING_BOUND then
      error "no pending entry committed or refreshed within PENDING_BOUND edges";
    end;
    n.mon_pending_wait := s.mon_pending_wait + 1;
  else
    n.mon_pending_wait := 0;
  end;

  if ready & cell = 1 & !accept then
    if s.mon_starve = STARVE_BOUND then
      error "offered beat not accepted within STARVE_BOUND edges";
    end;
    n.mon_starve := s.mon_starve + 1;
  else
    n.mon_starve := 0;
  end;

  -- sustained load without a record backlog fills every second port slot
  if ready & cell = 1 & n.sb_count <= 1 then
    if s.mon_busy < WARM_EDGES then
      n.mon_busy := s.mon_busy + 1;
    end;
  else
    n.mon_busy := 0;
  end;
  if n.mon_busy = WARM_EDGES then
    if !(n.sl_slot[0].item != I_NONE | is_update(n.sl_slot[1])) then
      error "update slot lost under sustained load";
    end;
  end;

  -- idle fields
  -- The candidate and the earliest port registers are read only while a hole
  -- request is on its way, so they are dropped otherwise.
  if !n.sl_outstanding & n.sl_slot[0].item != I_MARKER then
    undefine n.sl_candidate;
  end;
  if !n.sl_pause & !n.st_pause then
    undefine n.nb_recent[RECENT-2];
  end;
  if !n.st_pause then
    undefine n.nb_recent[RECENT-1];
  end;

  s := n;
end;
end; end; end; end;

invariant "record slots conserved"
  records_held() = RECORD_SLOTS;

invariant "north band never holds the clear reserve"
  s.nb_credits <= GRANT_RECORDS;

cover "record FIFO full"
  s.sb_count = FIFO_BEATS;

cover "clear sequence committed"
  s.sl_clears_left = CLEAR_RECORDS - 1;

cover "hole withdrawn for a beat taken before the request arrived"
  s.st_pause & recent_refresh() & !port_refresh();

cover "hole withdrawn for the oldest beat that the north band compares"
  s.st_pause & s.nb_recent[RECENT-1].valid & s.nb_recent[RECENT-1].entry = s.st_entry;

cover "hole withdrawn for a beat taken while it was wanted"
  s.nb_wanted & port_refresh();

cover "slice withdraws its hole"
  slice_withdraws();

cover "pending entry waits for its reserve"
  any_pending() & s.sl_free < CLEAR_RECORDS & !s.sl_outstanding;

cover "north band out of credits with a beat offered"
  s.nb_credits = 0 & s.mon_starve > 0;
