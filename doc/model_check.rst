Trapani-RTD model checking
==========================

Two Murphi models check the parts of Trapani-RTD whose main job is ordering:
the hole and credit protocol between the spine and a slice, and the slice's
update pipeline with its single-port SRAM, forwarding and aging clears. Both
models advance one ``core_clk`` edge per rule. Each register of the plan is a
state variable, and each station is a fixed delay. Whatever the environment
may do in a cycle (offer a beat, lower ``rec_ready``, let an entry expire) is
a nondeterministic choice of that rule. The models are checked with rumur.
Their findings are part of the specification, and their counterexamples are
tests of the testbench.

Running the models
------------------

``make -C formal model`` generates each verifier with rumur (four threads),
compiles it with ``-O2 -mcx16``, runs it with a 300 s limit and prints one
PASS or FAIL line per model. A model that finds an error, leaves a cover
property unreached, has no state count in its log or runs out of time fails
the target. ``make -C formal model-mutant`` builds the seeded variants listed
below and fails unless every one of them ends in an error trace. Logs and
traces stay in ``build/formal/``. The models run outside CI and need the
Debian package ``rumur``.

The figures below come from ``make -C formal model`` with rumur 2025.02.02
and ``THREADS=4``. Two runs of the message model took 99 s and 114 s.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time
   * - ``rtd_messages``
     - one slice, 12 record slots, 24-beat record FIFO, two entries of
       which one expires
     - 4,959,068
     - 28,309,836
     - 99 to 114 s
   * - ``rtd_pipeline``
     - two links in one macro, four groups, 1-bit lanes
     - 232,090
     - 1,798,644
     - 3 to 4 s

Message model
-------------

``formal/rtd_messages.m`` holds one slice with its north band share, input
station, slice, output station and south band share. The north band keeps
its credit counter, the registered ``cell_ready``, the pacing rule (no accept
at the edge after an accept), the hole request with ``marker_due`` and the
eight-edge hole, its port register and the five port registers before it.
The input station carries ``in_pause`` and ``in_entry``. The slice keeps
``free_records``, the grant register, the four reserved record slots, the
pending bits, the registered priority encoder, ``in_pause``, the candidate,
the outstanding hole, the commit at the marker and the four clear slots, and
puts each record on its output register five and six edges after its port
slot. The south band has the 24-beat record FIFO falling through into the
``rec_data`` register and the ``out_credit`` register.

Cell beats may be offered, not offered, or offered with a link field of
``LINKS`` or more in any cycle. A beat names one of two entries (a link and
block). The first entry may expire at any edge, also at the edge of its own
commit, where it stands for another entry that expires then. The second
entry stands for every entry whose beats must not withdraw the hole. ``rec_ready`` is
free in every cycle.

A hole runs as follows in the model. With an entry pending and four record
slots free, the slice registers ``in_pause`` at edge R together with the
lowest pending entry as its candidate, which it drives on ``in_entry``. The
station passes both at R+1, and the north band acts on them in the cycle
ending R+2. It compares the candidate with its port register and the five
port registers before it, which together hold the beats accepted from R-4 to
R+1. While it still wants the hole, it also compares the beat in its
port register in every later cycle. A match withdraws the request, so no
marker is sent and ``cell_ready`` follows the cell bus rules alone. The slice
closes its outstanding hole when the candidate's pending bit is clear before
the marker. At the marker it commits the candidate, gated by its pending bit
as a second guard that the RTL leaves out.

Every message that its receiver does not expect is an error: ``in_credit``
beyond the granted credits, ``out_credit`` with every slot free, a second
``in_pause`` while a request waits in the north band, a beat inside a hole or
one edge after an update, a marker or beat on a clear slot, two record beats
for one output register, and an overflow of the record FIFO. The model also
checks these properties:

* The record slots held by the slice, the north band, the pipeline, the FIFO
  and the credit registers always add up to 12, and the north band never
  holds more than 8.
* Record beats leave in update order, the two beats of a record back to back.
  Each update carries a tag modulo 2, which shows a swap or a single loss.
* While ``rec_ready`` has never been low, no record beat waits in the FIFO,
  and each record leaves 11 edges after its beat was accepted.
* Every marker commits a clear. A marker whose candidate is no longer pending
  would leave its hole unused.
* The north band and the slice agree on every withdrawal. No marker reaches a
  slice that has no outstanding hole, the north band never wants a hole that
  the slice closed two edges before, and an outstanding hole is committed or
  withdrawn at the latest on the 7th edge after ``in_pause``. The bound is
  tight.
* With ``rec_ready`` high throughout, a pending entry is committed or
  refreshed at the latest on the 24th edge after it was set, and a beat that
  stays offered is accepted at the latest on the 23rd edge. Both bounds are
  tight (one less fails).
* With beats offered and ``rec_ready`` high for 6 edges and no record
  backlog, every second port slot of the slice holds an update, with holes
  committed or withdrawn in between. Five edges are not enough.
* ``in_pause`` rises no sooner than 7 edges after a commit (8 fails). The
  pipeline model relies on this.

Cover properties show that the FIFO fills to exactly 24 beats, that clear
sequences are committed, that the north band withdraws a hole for a beat
accepted before the request reached it (also for the oldest of the five
registers) and for a beat accepted while it wanted the hole, that the slice
withdraws its hole, that a pending entry waits for its reserve and that the
north band runs out of credits. The full FIFO means that its depth has no
slack. The bounds are used instead of the built-in liveness property of rumur
(from every state some good state is reachable), which is weaker.

Pipeline model
--------------

``formal/rtd_pipeline.m`` holds the slice pipeline edge by edge: the port
register with its aging tick, the one-entry skid, the read stage, the bank
register, the merge and write-back, the SRAM table, the refresh-miss counters
and pending bits, the registered priority encoder, ``in_pause`` with its
candidate, the clear sequencer and the hole window. It has only the stall and
the bypass that the plan states. An update reads one edge late when an update
read two edges before, and the bank register takes the merged word of the
update that read one edge before when both name the same group.

The north band is reduced to its timing at the slice port. Beats arrive at
most one every two edges and at least eight edges after a marker. After
``in_pause`` at edge R, beats can still reach the port up to R+4, and the
marker arrives at R+5, or at R+6 when a beat arrived at R+4. A beat of the
candidate that reaches the port from R-2 to R+4 withdraws the request. These
are the beats that the north band accepts from R-4 to R+2. The reduced north
band then sends no marker, and later beats follow the pacing rule alone.
Ticks can arrive at any edge. Whether the four reserved record slots are free
is a free choice, but never sooner than 7 edges after a commit, which the
message model proves.

A reference table applies each update, clear beats included, in the order
in which the update took its port slot. Each update carries the row that the
reference gave it. The model checks these properties:

* The merged row written back equals that row. This shows that no update is
  lost and that the row that the reduction counts is the in-order row.
* The table equals the reference in each group that no update in flight
  names.
* No update reads later than P+2. Its flags are then registered by P+5, and
  the record can leave at the fixed P+5 and P+6.
* A clear is not committed for a block that had a beat after it expired
  (review finding R2).
* A block is not cleared twice without a beat between, and a block that had
  no beat since reset is not cleared (R3).
* A pending entry always has an expired counter.
* Every marker finds its candidate pending, and no marker arrives without an
  outstanding hole.
* The slice raises no ``in_pause`` while the north band still holds a
  request, and an outstanding hole is committed or withdrawn at the latest on
  the 7th edge after ``in_pause`` (tight).

Cover properties show forwarding between two links in one group, from a beat
into the first clear beat, from the last clear beat into a beat, an update in
the skid, a refresh racing a requested hole, a withdrawal by the north band
and one by the slice, a marker that commits its candidate while the encoder
already selects the other link, and a beat and a tick on the same entry at
the edge it would expire.

Decisions made while writing the models
---------------------------------------

The plan leaves these rules open. They are part of the specification.

* The north band acts on ``in_pause`` in the cycle after the station has
  registered it. Unless it accepts a beat at the edge that ends that cycle,
  it sets ``marker_due`` there, and the marker enters its port register one
  edge later, at least two edges after the last accepted beat. The marker
  therefore reaches the slice port five or six edges after ``in_pause``.
* The slice latches the candidate when it raises ``in_pause`` and keeps it
  until its next request. The marker commits that entry, whatever the
  encoder selects by then.
* The request leaves the slice with the encoder result of edge R-1, which has
  seen the beats accepted up to R-5 (a beat accepted at edge a acts on the
  counters at a+3 and reaches the encoder at a+4). The north band therefore
  compares the candidate with its port register and the five registers
  before it when the request arrives, and with its port register alone after
  that.
* The slice closes its hole when the candidate's pending bit is clear before
  the marker. Every beat that the north band matches clears that bit, and the
  north band sees every beat that can clear it before the marker, so the two
  sides always drop the same hole. The slice's next request reaches the north
  band at least two edges after the north band has dropped the previous one.
* The commit is decided one edge after the marker is captured, with the
  candidate's pending bit as it stands then. The first clear beat still
  counts from the marker's slot.
* A hole stays outstanding until that commit decision, not until the marker
  is captured (see the first finding below).
* The slice grants a credit when, after any commit has taken its four slots,
  more than four free slots are available. Exactly eight credits then
  circulate (see the second finding).
* A beat with a link field of ``LINKS`` or more counts as an accepted beat
  for pacing and for the marker's distance, takes no credit and withdraws no
  hole.
* Beats and ticks act on the counters one edge after the port register
  captures them. A beat and a tick at the same edge both act, and the entry
  that the beat names restarts at zero.

What the models leave out
-------------------------

The message model has one slice, because slices share no protocol state and
equal latency makes the order across slices follow. It starts after the
table clear, so resets are not modelled, and it carries no beat data.

Ticks are left out of the message model. An entry may expire at any edge
except the edge after a beat has acted on it, where its counter would need
three more ticks. The withdrawal relies on that one edge alone. The timer's
gating by held credits (R9) is therefore not checked.

Only one of the two entries of the message model expires. The same model
with both entries expiring (``EXPIRING`` set to 2) passed every check once,
but took 469 s and 15,888,839 states with four threads, past the limit. Two
pending entries, the candidate held while the encoder selects another entry,
and a new request right after a withdrawal are therefore left to the pipeline
model, which has two links with their counters and encoder.

The pipeline model has one macro with two links, 1-bit lanes and one block
of four groups. Beats name only the first and the last group of the block,
the two that meet a clear beat of their own group on adjacent reads. The
middle groups are only written by clear beats, which never read next to an
update of their own group. The same model with beats to all four groups took
294 s and 12,133,930 states, too close to the limit. The count, the threshold
compare and the ``link_usable`` mask are left out, since the flags are a
function of the merged row that is checked. Its north band withdraws at
the slice port edge of the matching beat, or at ``in_pause`` for an earlier
one, rather than at its own edge, which the message model checks. The output
buffer, a second macro, resets in mid-traffic and configuration changes are
left out as well. The testbench covers all of these.

Findings
--------

Two other wordings of the hole and credit rules fail in the message model.

The first says that a hole is outstanding until its marker reaches the slice
port. At the commit edge the slice still sees its entry pending in the
encoder and raises a second ``in_pause`` for the entry it is committing. In the
trace, an entry becomes pending at edge 2, ``in_pause`` rises at 4, the
marker is in the north band's port register at 7, the slice captures it at 9
and commits at 10, where a second ``in_pause`` rises. The slice withdraws
that request at 11, because the commit has cleared the pending bit, but the
north band sees no refresh and still holds it at 13, waiting for the first
hole to end. Its marker would reach a slice with no hole. This happens after
every committed hole, so the hole stays outstanding until the commit decision
(variant 2 of the message model has the other wording).

The second says that the slice grants while more than four slots would remain
after the grant. Then only seven credits circulate in the 16-edge credit loop
and a sustained burst loses an update slot, as variant 3 shows. The slice
grants while more than four slots are available before the grant.

A refresh accepted between the expiry and the marker would leave the marker
with nothing pending, and the hole would cost four update slots under full
load. The withdrawal removes these holes, and both ends of its compare
window are needed. Without the five earlier port registers (variant 4 of the
message model), a beat of the candidate accepted at the edge of ``in_pause``
(edge 4 in the trace) clears the pending bit at 7, the slice closes its hole
at 8 and the marker reaches the slice at 9. With a window that starts one
edge late (variant 2 of the pipeline model), the north band misses a beat
that reaches the slice port two edges before ``in_pause``. The slice
withdraws the hole at the next edge and asks at once for the other pending
link, while the north band still holds the first request. A slice that keeps
its hole after the north band has withdrawn it waits for a marker that never
comes (variant 5 of the message model).

With the withdrawal, the pending bit that gates the commit is always set at
the marker. The pipeline model without that gate passes with the same
232,090 states, so a variant that commits without checking the pending bit
cannot fail. Pipeline variant 2 therefore shortens the north band's compare
window instead. The RTL commits without the gate, which kept the 384-entry
pending multiplexer off the slice's commit path, and its assertion
``marker_finds_candidate`` checks in simulation that the candidate is pending
at every marker.

The pipeline needs the reserve rule.
With ``in_pause`` allowed at any edge, the registered encoder still shows the
entry just committed, and ``in_pause`` rises for it one edge after the
commit. The slice withdraws that request at once, since the pending bit has
cleared, and asks for the other link while the north band still holds the
first request (variant 5 of the pipeline model). In the design the four
reserved slots return at the earliest 7 edges after the commit, which the
message model proves.

The model checks the latency of 11 edges only while ``rec_ready`` has never
been low, and that is also the only case in which it holds for every record.
A low cycle of ``rec_ready`` under full load leaves a beat in the FIFO, and
the records behind it take an edge longer until a free slot drains it. The
testbench should therefore measure latency and the order across slices in
runs that keep ``rec_ready`` high.

Seeded variants
---------------

Each variant is one value of the ``MUTANT`` constant, which
``make -C formal model-mutant`` sets in a copy of the model.

.. list-table::
   :header-rows: 1

   * - model
     - variant
     - change
     - check that fails
   * - ``rtd_messages``
     - 1
     - the four reserved slots are granted too
     - clear committed without its reserved record slots
   * - ``rtd_messages``
     - 2
     - the hole ends when the marker is captured
     - north band keeps a hole that the slice has withdrawn
   * - ``rtd_messages``
     - 3
     - grants stop with five slots free
     - update slot lost under sustained load
   * - ``rtd_messages``
     - 4
     - the north band leaves out its five earlier port registers
     - marker reaches the slice with no outstanding hole
   * - ``rtd_messages``
     - 5
     - the slice keeps its hole after the candidate is refreshed
     - hole neither committed nor withdrawn within 7 edges
   * - ``rtd_pipeline``
     - 1
     - no forwarding
     - merged row differs from the in-order row
   * - ``rtd_pipeline``
     - 2
     - the north band misses a beat of the candidate that reaches the slice
       port two edges before ``in_pause``
     - ``in_pause`` while a hole request waits
   * - ``rtd_pipeline``
     - 3
     - ticks advance a cleared counter
     - silent block cleared a second time
   * - ``rtd_pipeline``
     - 4
     - reset leaves every counter at zero
     - silent block cleared a second time
   * - ``rtd_pipeline``
     - 5
     - ``in_pause`` may follow a commit at once
     - ``in_pause`` while a hole request waits

Bench tests from the counterexamples
------------------------------------

Each counterexample above is a scenario for the top-level testbench. The
runs ``aging_race`` and ``hole_race`` race refreshes against holes at every
offset of the window. ``second_entry`` holds the scenario "refresh with a
second entry pending", with the refresh landing from 3 edges before the first
``in_pause`` to 2 edges after it; E0 = X-4, the first edge of the window, is
not reached by that run. Edges E0 and
P are those of the Trapani-RTD specification, section Slice pipeline, and the
record of a clear beat is counted from its port slot as in its section Record
offset.

.. list-table::
   :header-rows: 1

   * - test
     - scenario
     - expected
   * - single clear
     - After reset and the table clear, one beat for link 0, group 0 of
       slice k, then no cells. AGING_PERIOD = 32. The entry expires on the
       third tick, and the hole is committed at the marker.
     - Exactly one hole. Four records with bit 75 set, for groups 0 to 3 of
       link 0, in that order, one every two edges. CLEARS[k] = 4 and no
       further clear records.
   * - clear under load
     - As above, while the other links of slice k are offered beats at full
       rate with ``rec_ready`` high.
     - Beats keep one slot in two, the clears fill the hole, every beat has
       latency 11 and ``updates_per_cycle`` stays 0.5.
   * - sustained burst
     - All eight slices offered beats at every cycle with ``rec_ready`` high
       for at least 200 cycles after the first accept.
     - ``FIGURE updates_per_cycle 0.5``. Seven circulating credits would
       give 0.4375.
   * - clear during a stall
     - Slice k's ``rec_ready`` held low from the tick on which one of its
       blocks expires, with beats offered at full rate. ``rec_ready`` rises
       100 cycles later.
     - The clear is committed during the stall, the FIFO holds 24 beats and
       never more, and then all 12 records leave in update order, each as two
       consecutive beats.
   * - forwarding between links
     - An idle slice gets three beats at full rate (E0 = 0, 2, 4): any beat,
       then link 0 group g with data D0, then link 1 group g with data D1.
       The second reads at P+2 and the third at P+1, on adjacent edges.
     - Group g holds D0 for link 0 and D1 for link 1, and the third record's
       flags count both lanes. Repeat with link 4 as the third beat (another
       macro), where only the flags would be wrong.
   * - forwarding into and out of a hole
     - Link l, block b of slice k expires while links of the same macro are
       offered beats at full rate. The last beat before the marker names
       group 4b, and the first beat after the hole (marker + 8) names group
       4b+3.
     - Link l's lanes are zero in groups 4b to 4b+3, and the lanes of the
       beats before and after the hole are intact.
   * - refresh racing a hole
     - Link l, block b of slice k expires, and X is the edge at which slice
       k raises ``in_pause`` for it in a run without the refresh. A beat of
       link l in block b is accepted at each of E0 = X-5 to X+2 in turn. A
       further run accepts it at the marker's edge plus 8.
     - At X-5 no hole is requested. From X-4 to X+2 the hole is withdrawn:
       no marker, ``cell_ready`` follows the cell bus rules alone, no record
       has bit 75 and the table holds the beat. After the hole, the four
       clear records come first, then the beat's record, and the table holds
       the beat in its group and zeros in the other three.
   * - refresh with a second entry pending
     - Link 0 and link 1, block b of slice k expire on one tick, and a beat
       of link 0 in block b is accepted at E0 = X-4, where X is the edge of
       the first ``in_pause``.
     - The first hole is withdrawn without a marker. The next marker commits
       link 1 only: four clear records of link 1, none of link 0, and the
       table keeps link 0's beat.
   * - silent block
     - One beat for link l, block b, then no beat of that block for ten aging
       periods. In a second run, no cells at all for ten periods after reset.
     - One clear sequence in the first run and none in the second.
       CLEARS[k] = 4 and 0.
   * - two blocks on one tick
     - Beats for link 0 and link 1, block 0, of slice k on consecutive slots,
       then silence, so that both entries expire on the same tick.
     - Two clear sequences, link 0 first. The second's first clear record
       comes at least 13 edges after the first's, and both blocks end zero.
   * - longest wait
     - A stall of slice k as above, then ``rec_ready`` high for good, beats
       offered in every cycle and blocks of the slice expiring in turn.
     - From the first cycle with ``rec_ready`` high, no beat that stays
       offered waits more than 23 edges for ``cell_ready``.
