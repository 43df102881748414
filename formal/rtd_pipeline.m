-- Trapani-RTD slice update pipeline, one rule per core_clk edge

const
  LINKS: 2;
  GROUPS: 4;
  EXPIRED: 3;
  CLEAR_BEATS: 4;
  HOLE_EDGES: 8;

  -- north band timing seen from the slice port: beats reach the port up to
  -- four edges after in_pause, the marker five or six edges after it, and a
  -- beat of the candidate from two edges before in_pause on withdraws the hole
  LAST_BEAT_AGE: 4;
  MARKER_AGE: 5;

  -- longest outstanding hole, in edges after in_pause
  HOLE_BOUND: 6;

  -- earliest in_pause after a commit, in edges, as the message model proves
  PAUSE_AFTER_COMMIT: 7;

  -- 0 is the design; 1 drops the forwarding; 2 leaves the beat two edges
  -- before in_pause out of the north band's compare; 3 lets ticks advance a
  -- cleared counter; 4 starts every counter at zero after reset; 5 lets
  -- in_pause follow a commit at once
  MUTANT: 0;

type
  Link: 0..LINKS-1;
  Group: 0..GROUPS-1;
  Row: array[Link] of boolean;
  Kind: enum { U_NONE, U_BEAT, U_CLEAR, U_MARKER };

  Update: record
    kind: Kind;
    link: Link;
    group: Group;
    data: boolean;
    golden: Row;
  end;

  Beat: record
    valid: boolean;
    link: Link;
  end;

  State: record
    -- port register and its aging tick
    port: Update;
    port_tick: boolean;

    -- issue, bank and write stages
    skid: Update;
    read: Update;
    bank: Update;
    bank_word: Row;
    table: array[Group] of Row;

    -- aging
    counter: array[Link] of 0..EXPIRED;
    pending: array[Link] of boolean;
    select_valid: boolean;
    select_link: Link;
    candidate: Link;
    pause: boolean;
    outstanding: boolean;
    window: 0..HOLE_EDGES-1;
    clear_link: Link;
    clears_left: 0..CLEAR_BEATS-1;
    clear_gap: 0..1;
    since_commit: 0..PAUSE_AFTER_COMMIT;

    -- north band: edges since in_pause while the marker is due, its copy of
    -- the candidate, and the port register's beat one edge before
    hole_age: 0..MARKER_AGE+1;
    band_link: Link;
    previous: Beat;

    -- edges since in_pause while the hole is outstanding
    open_age: 0..HOLE_BOUND;

    -- in-order reference and aging history
    reference: array[Group] of Row;
    fresh: array[Link] of boolean;
    cleared: array[Link] of boolean;
  end;

var
  s: State;

procedure clear_update(var update: Update);
begin
  undefine update;
  update.kind := U_NONE;
end;

function in_flight(group: Group): boolean;
begin
  return (s.port.kind = U_BEAT | s.port.kind = U_CLEAR) & s.port.group = group
       | s.skid.kind != U_NONE & s.skid.group = group
       | s.read.kind != U_NONE & s.read.group = group
       | s.bank.kind != U_NONE & s.bank.group = group;
end;

startstate "after reset and the table clear"
begin
  undefine s;
  clear_update(s.port);
  s.port_tick := false;
  clear_update(s.skid);
  clear_update(s.read);
  clear_update(s.bank);
  for g: Group do
    for l: Link do
      s.table[g][l] := false;
      s.reference[g][l] := false;
    end;
  end;
  for l: Link do
    s.counter[l] := (MUTANT = 4) ? 0 : EXPIRED;
    s.pending[l] := false;
    s.fresh[l] := false;
    s.cleared[l] := true;
  end;
  s.select_valid := false;
  s.pause := false;
  s.outstanding := false;
  s.window := 0;
  s.clears_left := 0;
  s.clear_gap := 0;
  s.since_commit := PAUSE_AFTER_COMMIT;
  s.hole_age := 0;
  s.previous.valid := false;
  s.open_age := 0;
end;

-- arrival: 0 nothing, 1 a beat of link, group and data, 2 the hole marker.
-- Beats name the first or the last group of the block (edge 0 or 1), the two
-- that meet a clear beat of their own group on adjacent reads. tick rides
-- beside the beat in the port register. reserve says the four clear record
-- slots are free, which the message model decides.
ruleset arrival: 0..2 do
ruleset link: Link do
ruleset edge: 0..1 do
ruleset data: boolean do
ruleset tick: boolean do
ruleset reserve: boolean do
rule "core_clk edge"
  (arrival != 1 -> (link = 0 & edge = 0 & !data)) &
  (reserve -> (s.select_valid & !s.outstanding & (s.since_commit >= PAUSE_AFTER_COMMIT - 1 | MUTANT = 5))) &
  ((arrival = 2) = ((s.hole_age = MARKER_AGE & s.port.kind != U_BEAT) | s.hole_age = MARKER_AGE + 1)) &
  (arrival = 1 -> (s.window = 0 & s.port.kind != U_BEAT & s.hole_age <= LAST_BEAT_AGE))
==>
var
  n: State;
  group: Group;
  victim: Link;
  commit: boolean;
  inject: boolean;
  write: boolean;
  merged: Row;
  issue: Update;
  clear_index: 0..CLEAR_BEATS-1;
  withdrawn: boolean;
  refresh: boolean;
begin
  n := s;
  group := edge * (GROUPS - 1);

  -- refresh-miss counters act one edge after the port register
  for l: Link do
    if s.port.kind = U_BEAT & s.port.link = l then
      n.counter[l] := 0;
      n.pending[l] := false;
    elsif s.port_tick & (s.counter[l] < EXPIRED | MUTANT = 3 & !s.pending[l]) then
      n.counter[l] := (s.counter[l] + 1) % (EXPIRED + 1);
      if n.counter[l] = EXPIRED then
        n.pending[l] := true;
        n.fresh[l] := false;
      end;
    end;
  end;

  -- commit decision, one edge after the marker is captured
  clear_update(issue);
  commit := false;
  if s.port.kind = U_MARKER then
    if !s.outstanding then
      error "marker without a hole request";
    end;
    victim := s.candidate;
    if !s.pending[victim] then
      error "hole passes unused";
    end;
    commit := s.outstanding & s.pending[victim];
  end;
  if commit then
    if s.fresh[victim] then
      error "clear committed after a refresh of its block";
    end;
    if s.cleared[victim] then
      error "silent block cleared a second time";
    end;
    n.pending[victim] := false;
    n.cleared[victim] := true;
    n.reference[0][victim] := false;
    issue.kind := U_CLEAR;
    issue.link := victim;
    issue.group := 0;
    issue.data := false;
    issue.golden := n.reference[0];
    n.clear_link := victim;
    n.clears_left := CLEAR_BEATS - 1;
    n.clear_gap := 0;
  end;

  -- priority encoder register
  n.select_valid := false;
  undefine n.select_link;
  for l := LINKS - 1 to 0 by -1 do
    if s.pending[l] then
      n.select_valid := true;
      n.select_link := l;
    end;
  end;

  -- merge and write-back of the update that read two edges ago
  write := s.bank.kind != U_NONE;
  if write then
    merged := s.bank_word;
    merged[s.bank.link] := s.bank.kind = U_BEAT & s.bank.data;
    if merged != s.bank.golden then
      error "merged row differs from the in-order row";
    end;
    n.table[s.bank.group] := merged;
  end;

  -- bank register, forwarded from the write when the groups match
  if s.read.kind != U_NONE then
    n.bank := s.read;
    if write & s.bank.group = s.read.group & MUTANT != 1 then
      n.bank_word := merged;
    else
      n.bank_word := s.table[s.read.group];
    end;
  else
    clear_update(n.bank);
    undefine n.bank_word;
  end;

  -- issue: no read at the edge of a write
  if s.port.kind = U_BEAT | s.port.kind = U_CLEAR then
    issue := s.port;
  end;
  clear_update(n.read);
  clear_update(n.skid);
  if s.skid.kind != U_NONE then
    if issue.kind != U_NONE then
      error "port update while the skid is full";
    end;
    if write then
      error "update reads more than one edge late";
    end;
    n.read := s.skid;
  elsif issue.kind != U_NONE then
    if write then
      n.skid := issue;
    else
      n.read := issue;
    end;
  end;

  -- port register
  inject := s.clears_left > 0 & s.clear_gap = 0;
  n.port_tick := tick;
  clear_update(n.port);
  if arrival = 1 then
    if inject then
      error "beat and clear beat in one slot";
    end;
    n.reference[group][link] := data;
    n.port.kind := U_BEAT;
    n.port.link := link;
    n.port.group := group;
    n.port.data := data;
    n.port.golden := n.reference[group];
    n.fresh[link] := true;
    n.cleared[link] := false;
  elsif arrival = 2 then
    if !s.outstanding then
      error "marker without a hole request";
    end;
    if inject then
      error "marker and clear beat in one slot";
    end;
    n.port.kind := U_MARKER;
  elsif inject then
    clear_index := CLEAR_BEATS - s.clears_left;
    n.reference[clear_index][s.clear_link] := false;
    n.port.kind := U_CLEAR;
    n.port.link := s.clear_link;
    n.port.group := clear_index;
    n.port.data := false;
    n.port.golden := n.reference[clear_index];
  end;

  -- clear sequencer
  if inject then
    n.clears_left := s.clears_left - 1;
    n.clear_gap := 1;
  elsif !commit then
    n.clear_gap := 0;
  end;
  if n.clears_left = 0 then
    n.clear_gap := 0;
    undefine n.clear_link;
  end;

  if arrival = 2 then
    n.window := HOLE_EDGES - 1;
  elsif s.window > 0 then
    n.window := s.window - 1;
  end;

  if commit then
    n.since_commit := 0;
  elsif s.since_commit < PAUSE_AFTER_COMMIT then
    n.since_commit := s.since_commit + 1;
  end;

  -- hole request, candidate and withdrawal
  withdrawn := s.outstanding & s.port.kind != U_MARKER & !s.pending[s.candidate];
  n.pause := s.select_valid & reserve & !s.outstanding;
  n.outstanding := n.pause | (s.outstanding & s.port.kind != U_MARKER & !withdrawn);
  if n.pause then
    n.candidate := s.select_link;
  elsif !n.outstanding then
    undefine n.candidate;
  end;

  if n.pause then
    n.open_age := 0;
  elsif n.outstanding then
    if s.open_age = HOLE_BOUND then
      error "hole neither committed nor withdrawn within HOLE_BOUND edges";
    end;
    n.open_age := s.open_age + 1;
  else
    n.open_age := 0;
  end;

  -- north band answer: a marker, or a withdrawal when a beat of the
  -- candidate reaches the port from two edges before in_pause on
  if n.pause & s.hole_age > 0 then
    error "in_pause while a hole request waits";
  end;
  if n.pause then
    refresh := s.port.kind = U_BEAT & s.port.link = s.select_link
             | arrival = 1 & link = s.select_link;
    if MUTANT != 2 then
      refresh := refresh | s.previous.valid & s.previous.link = s.select_link;
    end;
    if refresh then
      n.hole_age := 0;
    else
      n.hole_age := 1;
      n.band_link := s.select_link;
    end;
  elsif arrival = 2 then
    n.hole_age := 0;
  elsif s.hole_age > 0 then
    if arrival = 1 & link = s.band_link then
      n.hole_age := 0;
    else
      n.hole_age := s.hole_age + 1;
    end;
  end;
  if n.hole_age = 0 then
    undefine n.band_link;
  end;

  -- The earlier beat is read only by a request at the next edge.
  undefine n.previous;
  n.previous.valid := false;
  if s.port.kind = U_BEAT & n.select_valid & !n.outstanding then
    n.previous.valid := true;
    n.previous.link := s.port.link;
  end;

  s := n;
end;
end; end; end; end; end; end;

invariant "pending entries are expired"
  forall l: Link do s.pending[l] -> s.counter[l] = EXPIRED end;

invariant "table equals the in-order reference where nothing is in flight"
  forall g: Group do !in_flight(g) -> s.table[g] = s.reference[g] end;

cover "two links forwarded in one group"
  s.read.kind = U_BEAT & s.bank.kind = U_BEAT & s.read.group = s.bank.group & s.read.link != s.bank.link;

cover "beat forwarded into the first clear beat"
  s.bank.kind = U_BEAT & s.read.kind = U_CLEAR & s.read.group = s.bank.group;

cover "last clear beat forwarded into a beat"
  s.bank.kind = U_CLEAR & s.read.kind = U_BEAT & s.read.group = s.bank.group;

cover "update waits in the skid"
  s.skid.kind != U_NONE;

cover "refresh races a requested hole"
  s.outstanding & s.port.kind = U_BEAT & s.pending[s.port.link];

cover "north band withdraws a requested hole"
  s.outstanding & s.hole_age = 0 & s.port.kind != U_MARKER;

cover "slice withdraws its hole"
  s.outstanding & s.port.kind != U_MARKER & !s.pending[s.candidate];

cover "marker commits its candidate while the encoder selects another link"
  s.port.kind = U_MARKER & s.select_valid & s.select_link != s.candidate;

cover "beat and tick on an entry about to expire"
  s.port.kind = U_BEAT & s.port_tick & s.counter[s.port.link] = EXPIRED - 1;
