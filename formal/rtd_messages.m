-- Trapani-RTD spine-to-slice messages: one slice, one rule per core_clk edge

const
  RECORD_SLOTS: 12;
  CLEAR_RECORDS: 4;
  GRANT_RECORDS: 8;
  FIFO_BEATS: 24;
  HOLE_EDGES: 8;
  OUT_AGE: 5;
  TAGS: 2;

  -- response bounds, in edges with rec_ready high throughout
  PENDING_BOUND: 23;
  STARVE_BOUND: 22;
  WARM_EDGES: 7;

  -- earliest in_pause after a commit, in edges; the pipeline model assumes it
  PAUSE_AFTER_COMMIT: 7;

  -- 0 is the design; 1 grants the clear reserve away; 2 ends the hole when
  -- the marker is captured; 3 grants only while more than four slots would
  -- remain after the grant
  MUTANT: 0;

type
  Tag: 0..TAGS-1;
  Item: enum { I_NONE, I_BEAT, I_MARKER, I_CLEAR };

  Slot: record
    item: Item;
    tag: Tag;
  end;

  RecordBeat: record
    valid: boolean;
    tag: Tag;
    second: boolean;
  end;

  State: record
    -- north band
    nb_port: Item;
    nb_ready: boolean;
    nb_accepted: boolean;
    nb_credits: 0..RECORD_SLOTS;
    nb_hole_request: boolean;
    nb_hole_left: 0..HOLE_EDGES-1;

    -- input station
    st_in: Item;
    st_credit: boolean;
    st_pause: boolean;

    -- slice, slot age 0 is the port register
    sl_slot: array[0..OUT_AGE+1] of Slot;
    sl_free: 0..RECORD_SLOTS;
    sl_grant: boolean;
    sl_pause: boolean;
    sl_outstanding: boolean;
    sl_window: 0..HOLE_EDGES-1;
    sl_clears_left: 0..CLEAR_RECORDS-1;
    sl_clear_gap: 0..1;
    sl_pending: boolean;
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

function records_held(): 0..64;
var
  total: 0..64;
begin
  total := s.sl_free + s.nb_credits + s.sl_clears_left;
  if s.sl_grant then total := total + 1; end;
  if s.st_credit then total := total + 1; end;
  if s.nb_port = I_BEAT then total := total + 1; end;
  if s.st_in = I_BEAT then total := total + 1; end;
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

  s.nb_port := I_NONE;
  s.nb_ready := false;
  s.nb_accepted := false;
  s.nb_credits := 0;
  s.nb_hole_request := false;
  s.nb_hole_left := 0;

  s.st_in := I_NONE;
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
  s.sl_pending := false;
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
end;

-- cell: 0 idle, 1 a beat, 2 a beat with a link field of LINKS or more.
-- tick makes an entry pending, refresh says the beat in the port register
-- names the selected entry, others keeps an entry pending after a commit or
-- a refresh. The guards keep choices that change nothing from branching.
ruleset cell: 0..2 do
ruleset ready: boolean do
ruleset tick: boolean do
ruleset refresh: boolean do
ruleset others: boolean do
rule "core_clk edge"
  (tick -> !s.sl_pending) &
  (refresh -> (s.sl_pending & s.sl_slot[0].item = I_BEAT)) &
  (others -> (s.sl_pending & (s.sl_slot[0].item = I_MARKER | refresh)))
==>
var
  n: State;
  accept: boolean;
  marker: boolean;
  commit: boolean;
  inject: boolean;
  grant: boolean;
  refreshed: boolean;
  unused_hole: boolean;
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

  -- north band hole and marker
  if s.st_pause & s.nb_hole_request then
    error "in_pause while a hole request waits";
  end;
  marker := s.nb_hole_request & !s.nb_accepted;
  if marker & accept then
    error "marker and beat in one slot";
  end;
  n.nb_hole_request := (s.nb_hole_request & !marker) | s.st_pause;
  if marker then
    n.nb_port := I_MARKER;
    n.nb_hole_left := HOLE_EDGES - 1;
  else
    if accept & cell = 1 then
      n.nb_port := I_BEAT;
    else
      n.nb_port := I_NONE;
    end;
    if s.nb_hole_left > 0 then
      n.nb_hole_left := s.nb_hole_left - 1;
    end;
  end;
  n.nb_accepted := accept;
  n.nb_ready := credits > 0 & !accept & !n.nb_hole_request & n.nb_hole_left = 0;

  -- input station
  n.st_in := s.nb_port;
  n.st_credit := s.sl_grant;
  n.st_pause := s.sl_pause;

  -- slice pipeline ages
  for i := OUT_AGE + 1 to 1 by -1 do
    n.sl_slot[i] := s.sl_slot[i-1];
  end;

  -- commit decision, one edge after the marker is captured
  tag := s.sl_tag;
  commit := false;
  unused_hole := false;
  if s.sl_slot[0].item = I_MARKER then
    if s.sl_pending then
      commit := true;
      n.sl_slot[1].item := I_CLEAR;
      n.sl_slot[1].tag := tag;
      tag := next_tag(tag);
    else
      unused_hole := true;
      n.sl_slot[1].item := I_NONE;
      undefine n.sl_slot[1].tag;
    end;
  end;
  if commit & s.sl_clears_left > 0 then
    error "clear sequence committed while another issues";
  end;

  -- slice port slot
  inject := s.sl_clears_left > 0 & s.sl_clear_gap = 0;
  n.sl_slot[0].item := I_NONE;
  undefine n.sl_slot[0].tag;
  if s.st_in = I_BEAT then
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
    tag := next_tag(tag);
  elsif s.st_in = I_MARKER then
    if !s.sl_outstanding then
      error "marker without a hole request";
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

  if s.st_in = I_MARKER then
    n.sl_window := HOLE_EDGES - 1;
  elsif s.sl_window > 0 then
    n.sl_window := s.sl_window - 1;
  end;

  -- pending entry
  refreshed := s.sl_slot[0].item = I_BEAT & refresh;
  if commit | refreshed then
    n.sl_pending := others;
  elsif !s.sl_pending then
    n.sl_pending := tick;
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

  -- hole request
  n.sl_pause := s.sl_pending & s.sl_free >= CLEAR_RECORDS & !s.sl_outstanding;
  if MUTANT = 2 then
    n.sl_outstanding := n.sl_pause | (s.sl_outstanding & s.st_in != I_MARKER);
  else
    n.sl_outstanding := n.sl_pause | (s.sl_outstanding & s.sl_slot[0].item != I_MARKER);
  end;

  if commit then
    n.mon_since_commit := 0;
  elsif s.mon_since_commit < PAUSE_AFTER_COMMIT then
    n.mon_since_commit := s.mon_since_commit + 1;
  end;
  if n.sl_pause & s.mon_since_commit < PAUSE_AFTER_COMMIT - 1 then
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
  if ready & s.sl_pending & n.sl_pending & !commit & !refreshed then
    if s.mon_pending_wait = PENDING_BOUND then
      error "pending entry not committed within PENDING_BOUND edges";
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
  if ready & cell = 1 & !unused_hole & n.sb_count <= 1 then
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

  s := n;
end;
end; end; end; end; end;

invariant "record slots conserved"
  records_held() = RECORD_SLOTS;

invariant "north band never holds the clear reserve"
  s.nb_credits <= GRANT_RECORDS;

cover "record FIFO full"
  s.sb_count = FIFO_BEATS;

cover "clear sequence committed"
  s.sl_clears_left = CLEAR_RECORDS - 1;

cover "hole passes unused"
  s.sl_slot[0].item = I_MARKER & !s.sl_pending;

cover "pending entry waits for its reserve"
  s.sl_pending & s.sl_free < CLEAR_RECORDS & !s.sl_outstanding;

cover "north band out of credits with a beat offered"
  s.nb_credits = 0 & s.mon_starve > 0;
