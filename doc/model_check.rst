Trapani-RTD model checking
==========================

Two Murphi models check the parts of Trapani-RTD whose main job is ordering:
the hole and credit protocol between the spine and a slice, and the slice's
update pipeline with its single-port SRAM, forwarding and aging clears. Both
models advance one ``core_clk`` edge per rule. Each register of the plan is a
state variable, and each station is a fixed delay. Whatever the environment
may do in a cycle (offer a beat, lower ``rec_ready``, let an aging tick
arrive) is a nondeterministic choice of that rule. The models are checked with
rumur, and their findings are now part of the specification and the
testbench.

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

.. list-table:: Results of ``make -C formal model`` with rumur 2025.02.02
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time
   * - ``rtd_messages``
     - one slice, 12 record slots, 24-beat record FIFO
     - 2,582,736
     - 24,428,448
     - 82 to 89 s
   * - ``rtd_pipeline``
     - two links in one macro, four groups, 1-bit lanes
     - 436,282
     - 2,627,060
     - 5 to 6 s

Message model
-------------

``formal/rtd_messages.m`` holds one slice with its north band share, input
station, slice, output station and south band share. The north band keeps
its credit counter, the registered ``cell_ready``, the pacing rule (no accept
at the edge after an accept), the hole request and the marker with its
eight-edge window. The slice keeps ``free_records``, the grant register, the
four reserved record slots, ``in_pause``, the outstanding hole, the commit at
the marker and the four clear slots, and puts each record on its output
register five and six edges after its port slot. The south band has the
24-beat record FIFO falling through into the ``rec_data`` register and the
``out_credit`` register. Cell beats may be offered, not offered, or offered
with a link field of ``LINKS`` or more in any cycle, and ``rec_ready`` is free
in every cycle.

Every message that its receiver does not expect is an error: ``in_credit``
beyond the granted credits, ``out_credit`` with every slot free, a second
``in_pause`` while a request waits, a marker without a request, a beat inside
a hole or one edge after an update, a marker or beat on a clear slot, two
record beats for one output register, and an overflow of the record FIFO. The
model also checks these properties:

* The record slots held by the slice, the north band, the pipeline, the FIFO
  and the credit registers always add up to 12, and the north band never
  holds more than 8.
* Record beats leave in update order, the two beats of a record back to back.
  Each update carries a tag modulo 2, which shows a swap or a single loss.
* While ``rec_ready`` has never been low, no record beat waits in the FIFO,
  and each record leaves 11 edges after its beat was accepted.
* With ``rec_ready`` high throughout, a pending entry is committed or
  refreshed at the latest on the 24th edge after it was set, and a beat that
  stays offered is accepted at the latest on the 23rd edge. Both bounds are
  tight (one less fails).
* With beats offered and ``rec_ready`` high for 7 edges and no record
  backlog, every second port slot of the slice holds an update, holes
  included. Six edges are not enough.
* ``in_pause`` rises no sooner than 7 edges after a commit (8 fails). The
  pipeline model relies on this.

Cover properties show that the FIFO fills to exactly 24 beats, that holes are
committed and pass unused, that a pending entry waits for its reserve and that
the north band runs out of credits. The full FIFO means that its depth has no
slack. The built-in liveness property of rumur (from every state some good
state is reachable) was tried first. It is weaker than the bounds above and
made the run eight times longer, and the bounds replaced it.

Pipeline model
--------------

``formal/rtd_pipeline.m`` holds the slice pipeline edge by edge: the port
register with its aging tick, the one-entry skid, the read stage, the bank
register, the merge and write-back, the SRAM table, the refresh-miss counters
and pending bits, the registered priority encoder, ``in_pause``, the clear
sequencer and the hole window. It has only the stall and the bypass that the
plan states. An update reads one edge late when an update read two edges
before, and the bank register takes the merged word of the update that read
one edge before when both name the same group.

The north band is reduced to its timing at the slice port. Beats arrive at
most one every two edges and at least eight edges after a marker. After
``in_pause`` at edge X, beats can still reach the port up to X+4, and the
marker arrives at X+5, or at X+6 when a beat arrived at X+4. Ticks can
arrive at any edge. Whether the four reserved record slots are free is a
free choice, but never sooner than 7 edges after a commit, which the message
model proves.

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

Cover properties show forwarding between two links in one group, from a beat
into the first clear beat, from the last clear beat into a beat, an update in
the skid, a refresh racing a requested hole, an unused hole, and a beat and a
tick on the same entry at the edge it would expire.

Decisions made while writing the models
---------------------------------------

These rules were not fixed by the plan and are now part of the
specification.

* The north band registers ``in_pause`` from its station one edge after the
  station and places the marker from the next edge, at least two edges after
  its last accepted beat. The marker therefore reaches the slice port five or
  six edges after ``in_pause``.
* The commit is decided one edge after the marker is captured, with the
  pending bit as it stands then. The first clear beat still counts from the
  marker's slot.
* A hole stays outstanding until that commit decision, not until the marker
  is captured (see the first finding below).
* The slice grants a credit when, after any commit has taken its four slots,
  more than four free slots are available. Exactly eight credits then
  circulate (see the second finding).
* A beat with a link field of ``LINKS`` or more counts as an accepted beat
  for pacing and for the marker's distance, and takes no credit.
* The encoder result is registered and recomputed at every edge. The commit
  uses that result and checks its pending bit again.
* Beats and ticks act on the counters one edge after the port register
  captures them. A beat and a tick at the same edge both act, and the entry
  that the beat names restarts at zero.

What the models leave out
-------------------------

The message model has one slice, because slices share no protocol state and
equal latency makes the order across slices follow. Pending entries appear
at any edge instead of from the aging timer, so the timer's gating by held
credits (R9) is not checked. It starts after the table clear, so resets are
not modelled, and it carries no beat data.

The pipeline model has one macro with two links, 1-bit lanes and one block
of four groups. Beats name only the first and the last group of the block,
the two that meet a clear beat of their own group on adjacent reads. The
middle groups are only written by clear beats, which never read next to an
update of their own group. This cut was made because the same model with
beats to all four groups took 493 s and 22,771,754 states. The count, the
threshold compare and the ``link_usable`` mask are left out, since the flags
are a function of the merged row that is checked. The output buffer, a
second macro, resets in mid-traffic and configuration changes are left out
as well. The testbench covers all of these.

Findings
--------

Two rules as first worded failed in the message model.

The first said that a hole is outstanding until its marker reaches the slice
port. At the commit edge the slice still saw its pending bit and its reserve
as they were before the commit, and raised a second ``in_pause``. In the
trace, an entry becomes pending at edge 1, ``in_pause`` rises at 2, the marker is
captured by the slice at 7 and committed at 8, where a second ``in_pause``
rises. Its marker reaches the slice at 13, the slot of the fourth clear beat.
This happens after every committed hole. The hole now stays outstanding until
the commit decision (variant 2 of the message model keeps the old rule).

The second said that the slice grants while more than four slots would remain
after the grant. Then only seven credits circulate in the 16-edge credit loop
and a sustained burst loses an update slot, as variant 3 shows. The slice now
grants while more than four slots are available before the grant.

Writing the pipeline model showed that the pipeline needs the reserve rule.
With ``in_pause`` allowed at any edge, the registered encoder still showed the
entry just committed, ``in_pause`` rose one edge after the commit, and the
next marker arrived one slot after the fourth clear beat. The two updates in
adjacent slots met in the skid (variant 5). In the design the four reserved
slots return at the earliest 7 edges after the commit, which the message
model proves, so the next marker reaches the slice at least 13 edges after
the commit.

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
     - marker and clear beat in one slot
   * - ``rtd_messages``
     - 3
     - grants stop with five slots free
     - update slot lost under sustained load
   * - ``rtd_pipeline``
     - 1
     - no forwarding
     - merged row differs from the in-order row
   * - ``rtd_pipeline``
     - 2
     - the entry is latched at ``in_pause`` and committed without checking
       its pending bit
     - clear committed after a refresh of its block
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
     - port update while the skid is full

Bench tests from the counterexamples
------------------------------------

Each counterexample above is a test of the top-level testbench. Edges E0 and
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
     - Link l, block b of slice k expires. A beat of link l in block b is
       accepted at each of E0 = X-2 to X+2 in turn, where X is the edge of
       slice k's ``in_pause``. A further run accepts it at the marker's edge
       plus 8.
     - Before the marker, the hole passes unused, no record has bit 75 and
       the table holds the beat. After the hole, the four clear records come
       first, then the beat's record, and the table holds the beat in its
       group and zeros in the other three.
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
