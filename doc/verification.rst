=============================
Whiting-FDP Verification Plan
=============================

1. Approach
===========

Whiting-FDP is verified at its top-level ports by a self-checking testbench,
``fdp_tb``, written from Whiting-FDP Interface by an author other than the
RTL's. The testbench drives the link, memory and APB ports with models of the
neighbours, and compares each completion, memory request and
register read with a reference model. The same testbench runs on the RTL and
on the netlists. Protocol rules that depend on collisions are model-checked
apart, and the physical targets are checked by the sign-off command and by
short scripts of the project.

2. Testbench runs
=================

A run is selected with ``+test=NAME``. The twelve runs and what each covers
are listed below. The sign-off command runs all twelve, and they pass.

=================  ===========================================================
Run                Covers
=================  ===========================================================
``workload``       Flits back to back with reads and writes in equal numbers from sources in all four slices, all permitted, memory ready each cycle at a fixed 40-cycle latency, ``tx_ready`` at 1. Prints ``FIGURE mreq_per_kcycle N``, which must be at least 950, and writes the activity used for power. Measured 1,000.
``latency``        Isolated requests from each slice and from each slot position of a flit. Prints ``FIGURE ingress_latency_cycles N``, which must be at most 10. Measured 10.
``one_slice``      Two flit shapes in turn (two writes and five reads, then three writes) from eight sources of one slice, reserve 8 each, each source held back while it has eight requests outstanding. Prints ``FIGURE one_slice_mreq_per_kcycle N`` and ``FIGURE one_slice_read_cpl_per_kcycle N``, which Whiting-FDP Interface, section 10, states. Measured 766 and 281.
``flood``          One source at its credit limit sends each cycle to a slice while another source's completions return. The second source must never get OVERLIMIT with reserve left.
``outcomes``       Each status and its priority, the source window, the region decode for several values of ``REGION_SHIFT`` with address bits above the region field, malformed headers and framing, and the completion and data layout.
``credits``        The reserve and pool rule with ``pool_held``, ``pool_used`` against ``POOL_SIZE``, releases of charged completions only, the ``CREDIT`` read fields, reserves and pool size reprogrammed with charges outstanding, and all 64 slots of each slice filled (exactly 64 requests reach ``mreq_``), completed with MEMERR in two rounds and reused with good data.
``apb``            The register map, ``apb_pstrb`` and unmapped addresses, each ``apb_pslverr`` case, the permission staging register, table writes against requests of the same source in flight, and the wait states of Whiting-FDP Interface.
``memerr``         ``mrsp_err`` on reads and writes, the data slots of a MEMERR read, responses to slots that are not waiting for memory, 300 stale responses and an exact ``STALE_COUNT``, responses held through one reset, and one response held through four resets.
``backpressure``   ``tx_ready`` low for long periods until the egress buffer and the response slots fill, ``mreq_ready`` low, memory responses out of order, and 16 sources a slice covering every destination queue with permitted and denied requests under port patterns (stopped, one in two, one in three, random). Nothing may be lost, repeated or reordered beyond the rules.
``core_reset``     ``rst_n`` alone in mid-traffic, with an access on each edge around the reset, the exact edges of Whiting-FDP Interface, section 12.1, clearing, the drain interval, responses held by the memory model through the reset, APB accesses during the reset, and an access in the first cycle after the reset ends.
``apb_reset``      ``presetn`` alone in mid-traffic and in mid-access, traffic running on, the handshake's recovery, the exact ``pclk`` edges at which the APB side enters and leaves reset, and an access in the first cycle after the reset ends.
``random``         A long random mix of all of the above against the reference model, accepting either order wherever the order is free.
=================  ===========================================================

3. Reference model
==================

The reference model, the package ``fdp_ref_pkg``, predicts the outcome of
every request from the rules of Whiting-FDP Interface, sections 4 to 9. It
keeps the permission and credit tables, ``released``, ``pool_held`` and
``pool_used`` for each slice, and the register values. It works at the
granularity of the ports, so where a rule allows either result (a table write
or a release against a request already accepted, and the cases of section 11
of that document) it accepts both. It does not model flit packing, which the
testbench checks only against the layout rules.

4. Model checks
===============

``make model`` runs two Murphi models with Rumur, compiled with
``-O2 -mcx16``, outside continuous integration. Each run finishes within five
minutes. Whiting-FDP Model Check gives their sizes, properties, results and
what they leave out.

==================  ==========================================================
Model               Scope
==================  ==========================================================
Messages            ``fdp_messages.m``. Requests, memory responses, completions and core resets of one slice, with a memory fabric that holds and reorders up to three responses across resets. Two sources share two response slots, and the epoch has four values. It checks that a response lands only on the slot that issued it, that a completion carries the data of its request, that credits are conserved, and that nothing deadlocks.
Charge pipeline     ``fdp_charge.m``. The two-cycle charge loop cycle by cycle, for two sources in one credit word and three response slots, with requests and credit writes as pipeline entries, the forwarding of the previous write-back, releases in flops, the pool counters and the issue gate. It checks the charge rule, the reserve guarantee and that a charged request always finds a slot.
==================  ==========================================================

Each model has switches that take out one rule of the design, to show the
fault that the rule prevents. They are listed below with the counterexample
each gives.

==================  =========  ===============================================
Switch              Model      Counterexample
==================  =========  ===============================================
``DRAIN``           messages   a response held through four resets lands on a reused slot
``STRICT``          messages   none by itself. It lets the model ignore a response to an idle slot, as the port does.
``RESETS``          messages   none. It bounds the number of resets.
``BYPASS``          charge     two back-to-back charges of one source both fit in a reserve of 1
``CONFIG_STALL``    charge     a request directly behind a credit write reads the old reserve
``POOL_HELD_RULE``  charge     a source loses its reserve behind a pool credit
``ISSUE_GATE``      charge     a charged request finds no free slot
``FIELD_MASK``      charge     a charge restores another source's old count
``BUSY_WRITES``     charge     none. It limits credit and ``POOL_SIZE`` writes to an idle slice.
==================  =========  ===============================================

Data values are reduced to a flag that says whether a slot holds the data of
its request, and the link, the packing and the APB crossing are left out. The
stale response after four resets is a case of the ``memerr`` run, and the
charge counterexamples are cases of the ``credits`` run, except the request
directly behind a credit write. The ``apb`` run writes credits while the same
sources send, but the reference model accepts either outcome for a request
near the write, so that case is covered by the model check alone.

5. Coverage and mutants
=======================

Coverage and mutants are measured by the sign-off command over the testbench
runs. Mutants are run from the first landing whose testbench passes, and
coverage from RTL freeze. The targets are listed below.

==================================  ===========================================
Measure                             Target
==================================  ===========================================
RTL lines                           at least 90%
RTL branches                        at least 90%
Toggles                             at least 85%
Mutants caught                      at least 85% of 30 over all modules
Control-logic mutants caught        at least 70% of 20 more
==================================  ===========================================

A surviving mutant leads to a better test, not to a waiver. A first run, on
the RTL before the buffers were trimmed, met the coverage targets and caught 24
of 30 mutants and 13 of 20 control-logic mutants. The runs were then extended
(slot fill with memory errors, every destination queue under port patterns,
exact APB reset edges, counter floods, and at the end of every run a sweep of
the 256 sources of slice 0 that checks their per-source counters). At commit
0a1652c the top level catches 29 of 30 and 17 of 20, and the slice 27 of 30 and
17 of 20, and the same figures came again at commit 1b780f8, after the top's
register stages, in a run of the landing checks. Coverage passes at both
levels.

Every run holds both resets low together for 10 ``pclk`` edges at power-on,
and each reset alone for at least three edges of its clock, the shortest
resets that Whiting-FDP Integration Notes, section 2.2, allows. The
testbench counts the edges at which each reset is sampled low and fails a
run that drives a shorter one.

The source sweep covers one local index in twelve of slice 0 in each run, so
the twelve runs cover every source of slice 0 once. Each source is given
permission for every region, a reserve of 1 and a ``cap`` of 17, and
``POOL_SIZE`` is set above 17, so that only the cap can refuse a request.
Where the test has left too little room under the reserve-sum rule, other
sources of slice 0 give up their reserves. The sources then run one at a time,
in two rounds each, while the memory model holds the responses. In a round the
source sends 18 requests, which must complete OK, and one more, which must
complete with OVERLIMIT before the responses are released. In the first round
the last request is sent only after the other 18 have reached ``mreq_``,
because a request directly behind a charge of its own source takes
``pool_held`` from the charge bypass and does not read the counter. The second
round sends all 19 back to back and shows, through the reserve rule, whether
``released`` and ``pool_held`` counted back after the first. Every
``pool_held`` counter of slice 0 therefore reaches 17 and returns to 0, and
every ``released`` counter is read after 18 releases. The sweep does not carry
``released`` past 63, and nothing reads the counters after the second round.

The APB writes for the next sources overlap the rounds of the current one, and
the sweep is limited by them at about 200 cycles a source. It adds about 2,000
cycles to each run whose test leaves the reserves of slice 0 low, and 300 to
1,000 cycles to ``workload``, ``one_slice`` and ``backpressure``, whose earlier
sweep read the counters back over APB. The twelve runs together went from
128,727 to 148,690 cycles. While other jobs shared the machine, the sign-off
command measured 32 to 40 s for the runs of the top and 35 to 41 s for those of
the slice. It notes that more than 40 s slows its gate-level and mutant checks.

The mutant draw changed with commit 3817802, which made each source's counters
count in place. The figures on that RTL are listed below. Each row is a
sign-off run of the bench, coverage and mutant checks.

=====  =======================  ==============  ==============================
Level  Testbench                Mutants caught  Control-logic mutants caught
=====  =======================  ==============  ==============================
slice  sweep with ``cap`` 1     27 of 30        18 of 20
slice  sweep with ``cap`` 17    28 of 30        19 of 20
top    sweep with ``cap`` 17    29 of 30        16 of 20
slice  power-on as reset        28 of 30        18 of 20
top    power-on as reset        29 of 30        16 of 20
slice  reset lengths, ce93c0b   28 of 30        18 of 20
top    reset lengths, ce93c0b   29 of 30        16 of 20
=====  =======================  ==============  ==============================

The rows for power-on as reset come from sign-off runs on the testbench of
commit 2167795, which takes power-on as a core reset. The last two come from
runs on the testbench of commit ce93c0b, which also holds each reset to its
shortest allowed length. In those runs coverage reaches
98.9% of lines and 98.8% of branches at the slice, and 99.0% and 98.2% at the
top.

At the slice, one mutant was caught before commit 2167795 and survives after
it. It holds at 0 the allocation condition of the ``slot_has_data`` flag of
response slot 42 in ``fdp_rspq``. The flag is never written and keeps its
start value, while the slot is still marked taken and its error flag and
destination queue are still written. The sign-off command runs a mutant from a
start of all ones in each test that passes from that start without a mutant,
and from zeros otherwise. Before commit 2167795 no test passed from all ones.
The flag then started at 0, and a read through slot 42 completed with zeros in
place of its data. Now it starts at 1. Reads through the slot are then correct,
and a write through it takes the path of a read. Its response is written to
the data macros or takes a data entry, and its completion carries the response
data on the slice's ``cpl_data``, where Whiting-FDP Interface, section 3,
requires zeros. The top drops ``cpl_data`` for a completion without data. At
the top's ports only the cycle in which some completions leave changes, while
reads hold the data macros or the data entries. The interface states no such
timing and leaves the order of completions of different sources free, so no
check of stated behaviour can see the mutant. It lowers the ``one_slice``
request figure from 766 to 757, which Whiting-FDP Interface, section 10,
states but does not require.

From a start of zeros the ``credits`` run fails on read data in all four
slices. A slot that is never marked taken is handed out twice, and the
``credits`` and ``one_slice`` runs then fail on a reused ``mreq_`` tag.

A check of the rule at the slice's ``cpl_`` port catches the mutant in the
``credits`` and ``one_slice`` runs, as a trial on a copy of the testbench
showed. The design's testbench may not reach inside the top's instances,
though, and the slice has no testbench of its own, so the check is not part
of it and the mutant stands as a weakness of the testbench.

At the slice the new sweep catches bit 4 of one source's ``pool_held`` stuck
at 0, and an inverted clock on one source's counter clock gate. Coverage
passes at both levels. The top level was not run with the earlier sweep on
this RTL. Its survivors in the per-source counters lie in slices 1 to 3, whose
traffic the sweep does not change, so the earlier sweep would have left them
too.

The survivors left are listed below, each with the reason that the testbench
does not catch it.

+-------------------------------------------+--------------------------------------------------------+
| Survivor                                  | Reason                                                 |
+===========================================+========================================================+
| Inverted clock of one source's counter    | The source sweep covers slice 0 only, since all 1,024  |
| clock gate, in slice 1 (top level)        | sources would exceed the runs' time budget.            |
+-------------------------------------------+--------------------------------------------------------+
| Released counter of one source of slice 3 | The same.                                              |
| not reset                                 |                                                        |
+-------------------------------------------+--------------------------------------------------------+
| Pool-held increment of one source of      | The same.                                              |
| slice 2 (bit 2 inverted)                  |                                                        |
+-------------------------------------------+--------------------------------------------------------+
| Egress write-queue room and pair hit      | The first only delays the first read of a flit, and    |
|                                           | gaps between flits are allowed. The second was counted |
|                                           | zero times in every run.                               |
+-------------------------------------------+--------------------------------------------------------+
| Extra header register-file reads          | No output uses them.                                   |
+-------------------------------------------+--------------------------------------------------------+
| Bypass disabled (``idle_next`` stuck)     | Costs throughput only and breaks no rule.              |
+-------------------------------------------+--------------------------------------------------------+
| Destination-queue pass rule               | A completion without data may pass a read in another   |
| (``ready``, ``plain_valid``)              | queue, which the interface allows but does not         |
|                                           | require.                                               |
+-------------------------------------------+--------------------------------------------------------+
| Has-data flag of response slot 42 never   | From the start of all ones it stays 1. Writes through  |
| written (slice level)                     | the slot then change only completion timing at the     |
|                                           | top's ports, and the top drops their ``cpl_data``.     |
+-------------------------------------------+--------------------------------------------------------+

6. Gate-level runs
==================

The sign-off command runs the testbench on the synthesized and final netlists
of each level and checks their equivalence with the RTL. Where the
equivalence proof is incomplete, it runs at least 20,000 cycles of the RTL
against the final netlist. The a1 netlists are checked in the same way.

The netlists start from random states and from all ones, so the ports show
arbitrary values until the power-on reset has acted. The testbench therefore
takes power-on as a core reset whose edge R is the first ``clk`` edge. It
applies no valid and ready rule up to edge R+2 of that reset and every rule
from edge R+3, as after any core reset (Whiting-FDP Interface, section 12.1).

7. Project checks
=================

Targets that the sign-off command does not measure are covered by the
project's own short scripts. Each prints one line a target with ``pass`` or
``FAIL`` and its figure, ends with a ``PASS:`` or ``FAIL:`` line, and exits
with a non-zero status on a miss. A missing file or tool, a crash, a time-out
or a report that cannot be read is a failure. The checks are listed below.

=====================================  ========================  =============================================
Check                                  Command                   Input
=====================================  ========================  =============================================
Floorplan and scan targets             ``make check-floorplan``  placed database of each level
Four-state reset simulation            ``make fourstate``        RTL of ``fdp_top``
Cell mix (SLVT, hold buffers)          ``make check-cells``      final database of each level
Scan shift simulation                  ``make scan-shift``       stitched netlist, chain count and chain list
Flat timing and skew across levels     ``make flat-timing``      final netlists and SPEF of both levels
Clock skew of one level                ``make skew-LEVEL``       final database and SPEF of the level
=====================================  ========================  =============================================

``make own-checks`` runs all of them but the floorplan check on the final
views of both levels. The results so far are in the run record Own Checks.

7.1 Four-state reset simulation
-------------------------------

``tests/fdp_fourstate_tb.sv`` simulates the RTL of ``fdp_top`` in Icarus,
with the SRAM models of ``rtl/models`` and the kit's own Verilog model of the
clock gate. Every flop and SRAM word starts at X. The clock, reset, valid,
ready, select and mode inputs are always defined, and every payload input
(``rx_data``, ``rx_sof``, the ``mrsp_`` fields, the APB address, data and
strobes, ``scan_in``) is X while its valid or select is low and random
otherwise. The run releases both resets from power-on, programs eight
sources, sends random flits (three quarters from the programmed sources) with
memory answering after 8 to 40 cycles, then applies ``rst_n`` alone in
mid-traffic, and ``presetn`` alone in mid-access followed by an access in the
first cycle after it ends.

The outputs are sampled in the middle of every cycle of their clock from the
edge at which the reset that drives them has taken effect to the end of the
run, as listed below. The edge numbers are those of Whiting-FDP Interface,
section 12, and the registered reset copies are those of Whiting-FDP
Specification, section 4.2.

=================================================================  ==============  ==============================================
Output                                                             Checked from    Reason
=================================================================  ==============  ==============================================
``rx_ready``, ``tx_valid``, ``mreq_valid``, ``mrsp_ready``         edge R+3        gated by the core reset register (R+2)
``tx_sof``, ``mreq_write``, ``scan_out``                           edge R+5        the last registered copy reaches the slices' units at R+4
``apb_pready``, ``apb_pslverr``                                    edge S+3        APB reset register asserted at S+2
``tx_data``, ``mreq_`` fields, ``apb_prdata``                      as above        only while valid, or on a read without error
=================================================================  ==============  ==============================================

The run does not cover the scan modes, and ``scan_out`` is a constant in the
RTL, so its line has meaning only on a netlist. It was seen to fail on a copy of the RTL with the reset of
``mreq_write`` removed (``tests/cases/fourstate_mreq_write_reset.patch``):
``mreq_write`` was unknown on 1,402 of 9,557 cycles.

7.2 Cell mix
------------

``scripts/check_cells.tcl`` counts the standard cells of a level's database,
leaving out macros, hardened blocks, taps, fillers and decaps. The SLVT share
is the number of cells whose master ends in ``_SL`` over all standard cells,
with a limit of 32%. A hold buffer is a cell that ``repair_timing -hold``
inserted. OpenROAD names it ``hold`` followed by a number, under the path of
the module whose net it buffers (``u_mrq/hold36985``), which was checked on a
database after a trial hold repair. Its area must stay under 8% of the
standard-cell area. The area of all buffers (``BUF`` and ``HB`` cells) is
printed for reference. A hold buffer that a later stage renames, or a delay
made of resized cells, is not counted. The check was seen to fail on the
trial hold repair with a 120 ps margin (17.1% of the area in hold buffers)
and on a copy with every second LVT and RVT cell turned SLVT (55.9%).

7.3 Scan shift simulation
-------------------------

``tests/fdp_scan_tb.sv`` runs in Verilator on a stitched netlist with the
cells that Yosys's ``read_liberty`` builds from the kit's Liberty, and with
``tests/asap7_gate_models.sv`` for the clock gates, which Liberty describes by
a state table, and for the taps, fillers and decaps. With ``test_mode`` and
``scan_en`` at 1, it shifts an independent random pattern into every
``scan_in`` for as many cycles as the netlist has scan flops, plus 256, and
finds the delay and sense at which the pattern appears at ``scan_out``. A
chain passes when its pattern arrives with the length and inversion that the
stitching's chain list states, or, without a list, inverted exactly when the
length is odd (SDFH has only QN). The measured lengths must add up to the
number of scan flops that Yosys counts in the netlist, so every scan flop is on
exactly one chain. The same testbench serves the slice (4 chains) and the top
(20 chains, with the slices' netlist and ``pclk`` on the shift clock).
Verilator is two-state, so an open scan input reads as 0. The check does not
test capture, and it does not see a chain that is right in length but passes
through the wrong flops. It was seen to fail on the slice's stitched netlist
with the SI pin of one flop opened: chain 0 never delivered the pattern, and
the chains held 9,357 of 12,476 flops.

7.4 Flat timing and clock skew
------------------------------

``scripts/flat_timing.tcl`` runs in OpenSTA, one mode and one corner a
session. It links the top's final netlist with the slice's netlist for all
four instances, reads the SPEF of each level (the slice's with ``-path`` for
each instance), propagates the clocks, and reads the constraints of the mode,
after which it reads the SPEF again, because the port loads that the
constraints set are otherwise timed wrongly. Every driver must be annotated,
since ``read_spef`` only warns about names that it cannot match.
Because the top's constraints derate only the egress buffer's SRAMs, the
slices' other SRAMs are given the same 10% typical-view derate that the
slice's constraints give them. It reports the following.

- The spread of the ``clk`` arrival over every flop clock pin of both levels,
  taking at each pin the midpoint of its early and late arrival, so that the
  OCV derates do not count as skew. The limit is 100 ps. SRAM clock pins are
  printed apart for reference.
- The largest launch-to-capture skew among the 5,000 worst setup paths and
  the 5,000 worst hold paths between registers of ``clk``, with the same
  limit. Clock gate enables are left out, since a gate is clocked ahead of
  its flops by design.
- The worst setup and hold slack of paths through the slices' ports, and of
  all paths.

The constraints are timed as committed. In ``shift`` they hold ``scan_en``
at 1 on the scan flops' SE pins and leave the clock gates' test enable free
(Whiting-FDP Specification, section 4.1), so the gated flops keep their
clock arrival. A flop whose arrival cannot be read fails the skew lines. A
run without parasitics fails, and its figures are estimates only.

``scripts/level_skew.tcl`` reports the same skew lines for one level from its
final database in OpenROAD. The flat check was seen to fail with a missing
netlist, and on the placed netlists, which have no parasitics and no clock
tree at the top (run record Own Checks, section 4).

8. Status
=========

The twelve testbench runs, the reference model, the two model checks, the
floorplan and scan target check, the four-state reset simulation, the cell
mix check, the scan shift simulation and the timing checks exist and run.
Coverage and mutants are run by the sign-off command. The four-state
simulation passes on the RTL, and the scan shift simulation passes on the
routed slice's four chains. The top's own four chains are stitched, but the
shift through all 20 chains has not run, since it needs the top's netlist
with the slices. The cell mix, skew and scan shift checks have run on the
routed slice of run 11 and flat timing only on placed databases, and the
count of instances that the a1 ECO adds, resizes or moves is not written
yet. The gate-level runs pass on the slice's synthesized and final netlists
of run 11 from every start state, and the top's have not run.
