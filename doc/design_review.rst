=========================
Whiting-FDP Design Review
=========================

1. Scope
========

The architecture was reviewed before any design work, against the requirements
alone. Each finding was worked as a concrete case through the design, and the
design was changed where the case failed. The refined rules of check, charge
and reset were then reviewed again in the same way, and the model checks found
one further hazard. This document keeps the result. The rules as they now stand
are in Whiting-FDP Specification and Whiting-FDP Interface.

Bench runs are named by their ``+test=`` argument, model checks by their run
in Whiting-FDP Model Check, section 4 (run by ``make model``), and the
synthesis and placement runs of each level are recorded in ``runs/``.

2. First review
===============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Releases shared the credit table's only read port with charges. With
       all busy sources in one slice, one completion leaves a cycle from
       about cycle 55, releases take half the cycles, and the slice charges
       only one request in two cycles.
     - Serious
     - The table keeps a charge count per source, written back by the charge
       loop, and releases increment a 6-bit flop counter per source. A
       source's use is ``charged - released``, and releases never read the
       table.
     - ``one_slice`` run, model checks ``fdp_charge`` and
       ``fdp_charge_no_bypass``
   * - R2
     - A release could wait for ever. Source B's release waits while source A,
       at its limit, sends a read each cycle to the same slice, and B gets
       OVERLIMIT for as long as A sends.
     - Serious
     - Removed with R1, because releases no longer wait for a port.
     - ``flood`` run
   * - R3
     - After a core reset alone, a response that the fabric held through the
       reset lands on a reused slot and is returned to another source as its
       data, possibly from an address that source may not read.
     - Serious
     - A 2-bit epoch in the memory tag, advanced at each core reset and not
       cleared by it. Responses of another epoch are dropped and counted.
     - ``core_reset`` run with held responses
   * - R4
     - Receive buffers for the boundary round trip in the top needed about
       17,700 flops, and with repeaters the top reached about 50,000 cells,
       three times its estimate.
     - Serious
     - The top pulls requests and completions with registered grants. A
       slice drives its bus only when granted, and the top keeps one bus
       register and a short queue before ``mreq_``. Repeaters are estimated
       apart.
     - Runs 01, 03, 04 and 06 in ``runs/``: cell count by unit at each
       level, and the top's repeaters after placement (run 06)
   * - R5
     - West of the centre the north corridor carried about 2,010 wires
       against about 2,057 usable tracks in 44 um, and the south corridor was
       94% full.
     - Serious
     - Only a granted slice drives its request or completion bus. The two
       slices of a side are ORed bit by bit and one bus a side continues. The
       corridors grow to 48 um.
     - Runs 04 and 06 in ``runs/`` place the corridors. The trial global
       route of run 06 leaves 163,084 overflows in the north corridor and the
       centre, so the finding is still open
   * - R6
     - The two single-port data macros of a slice give 512 bits a cycle, and a
       read completion needs a write and a read of 512 bits, so one slice
       returns at most one read in two cycles.
     - Serious
     - A read response whose destination queue is empty goes straight to
       ``cpl_`` when the completion port is free. The sustained read rate of
       one slice is stated in Whiting-FDP Interface, section 10.
     - ``one_slice`` run
   * - R7
     - Transfer outputs were registered with synchronous reset, and one
       transfer could still be accepted on the first edge after a reset was
       asserted.
     - Minor
     - Every output that accepts or offers a transfer is gated by the
       synchronised reset, and the last accepting edge is stated.
     - ``core_reset`` and ``apb_reset`` runs, an access on each edge around
       the reset
   * - R8
     - A number of destination queues that is not a power of two left some
       queue indices without a queue, and those destinations never completed.
     - Minor
     - ``FDP_NUM_DQ`` takes only 8, 16 or 32.
     - None needed, the package allows no other value
   * - R9
     - Nothing tied the reserves and the pool to the 64 response slots. A
       source with reserve left could find no slot.
     - Minor
     - The reserves plus ``POOL_SIZE`` stay at or below 64 in each slice. A
       write that breaks this fails with ``apb_pslverr`` and has no effect.
     - ``apb`` run
   * - R10
     - OVERLIMIT and UNMAPPED completions, which were never charged, released
       a credit and wrapped ``used`` below zero.
     - Minor
     - Only completions of charged requests (OK, MEMERR, DENIED) release.
     - ``credits`` run
   * - R11
     - The release queue had no stated depth.
     - Minor
     - Removed with R1.
     - None needed, there is no release queue
   * - R12
     - The outline's widths did not add up (904 um against 880 um).
     - Minor
     - The outline is about 920 by 184 um with the new slice and corridor
       sizes.
     - Top placement run
   * - R13
     - At 180 by 85 um a slice had no room for scan and repair growth, which
       is 8 to 24% in this kit.
     - Minor
     - Slices are about 192 by 86 um, corrected from the first scan netlist.
     - Slice placement run, floorplan target check

3. Second review
================

The cases found by the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A source has a reserve of 1 and a cap of 1. Request A is charged to
       the reserve and request B to the pool. A completes first. Under the
       old rule (pool while ``used < resv + cap``) request C is charged to the
       pool, and the source holds two pool credits against a cap of 1 while
       its reserve stands unused.
     - Serious
     - Each source counts its pool credits in ``pool_held``. A request is
       charged to the reserve while ``used - pool_held < resv``, and to the
       pool while ``pool_held < cap``.
     - ``credits`` run, model check ``fdp_charge_used_rule``
   * - 2
     - With ``REGION_SHIFT`` at 10, a request for a line address with bit 15
       set falls in region ``addr[14:10]`` and is checked against that
       region's bits, although it lies above the 32 regions.
     - Serious
     - A request with any line-address bit above the region field set is
       denied.
     - ``outcomes`` run
   * - 3
     - A source holds all 64 slots from a pool of 64. Software lowers the pool
       to 32 and gives another source a reserve of 32, which the reserve rule
       allows. That source's next request is charged to its reserve and finds
       no free slot.
     - Serious
     - A slice takes a request into the check only when a free slot is
       guaranteed for it, counting the requests in flight.
     - ``credits`` run, model check ``fdp_charge_no_gate``
   * - 4
     - The reset synchronisers asserted asynchronously, and the reset-gated
       ``rx_ready``, ``mreq_valid``, ``mrsp_ready`` and ``tx_valid`` could
       change inside the neighbours' setup window and leave their registers
       metastable.
     - Serious
     - The synchronisers assert and release synchronously, so the gated
       outputs change only just after ``clk`` edges.
     - ``core_reset`` run, output delays in timing sign-off
   * - 5
     - The epoch has two bits. A response that the fabric holds through four
       core resets returns when the epoch has its old value again and is
       accepted as the data of a new request on that slot.
     - Serious
     - After each core reset all responses are dropped for a drain interval
       of 1,024 cycles, and the fabric must deliver or drop each response
       within that interval.
     - ``memerr`` run, with one response held through four resets, and model
       check ``fdp_messages_no_drain``

4. Model checks
===============

The model checks of the charge pipeline found the hazard below, which neither
review had seen.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - A credit write raises a source's reserve from 0 to 1. A request of
       that source enters the table read in the cycle in which the write
       lands, reads the old word and completes with OVERLIMIT, although it is
       checked after the write and the source holds no slot.
     - Minor
     - Nothing issues in the cycle after a configuration access, so the next
       request reads the credit word after the write. Each access costs the
       slice two issue cycles.
     - Model check ``fdp_charge_no_stall``

5. Centre region of 200 um
==========================

The centre region grew from 106 to 200 um, the outline to 1,141.9 by
211.1 um, and the link and memory pins moved onto the part of the middle
third over the centre region. The cases found on the chosen placement of
run 20 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R14
     - Whiting-FDP Specification, section 8.8 takes the longest corridor run
       as about 500 um, from the edge of the centre region. Both ingress
       lanes sit west of the egress buffer, near the ``rx_`` pins (lane
       registers at a mean x of 529 and 546 um). The run from the lane
       register at (475.9, 167.5) um to the ``ing_data[43]`` pin of S3 at
       (1,112.8, 162.2) um is 642 um. The completion run from S0 to
       ``cpl_held_data[96]`` is 605 um, the request run from S3 to
       ``u_mem_arb`` 571 um, and the response run to S0 561 um. At 45 ps per
       100 um the 642 um take 289 ps instead of 225 ps, and the outside
       margin falls from 150 to 86 ps.
     - Minor
     - Each side's ingress lane, completion and request registers are held
       by a placement region in the strip of the centre region on its own
       side of the egress buffer, which brings the longest run back to about
       500 um. Until then section 8.8 states 650 um and the reduced margin.
     - Top placement run with boundary run lengths, and the port budget
       check of timing sign-off on the routed top
   * - R15
     - Whiting-FDP Specification, section 8.9 states that the 200 um region
       keeps the centre logic out of the corridors over the slices. In the
       chosen placement 2,510 logic cells (452 um2) and 2,013 buffers
       (167 um2) of ``u_rx_unpack`` lie in the north corridor over S1,
       between x 406 and 480 um. That stretch holds the ingress and
       completion buses of S0 and S1, and run 20 finds horizontal overflow
       at x 450 to 500 um. The ``rx_`` pins start 4 um east of S1, and no
       region holds the unit inside the centre.
     - Minor
     - A placement region keeps ``u_rx_unpack``, ``u_tx_pack``,
       ``u_mem_arb`` and ``u_rsp_route`` within x 479.9 to 679.9 um, with
       only their repeaters allowed in the corridors.
     - Trial global route of the top placement run, and the floorplan
       check in CI

The outline (5.4 to 1), the pin spans within the middle thirds (x 380.6 to
761.3 um), the pin density (515 ``rx_`` pins in 93 um, one pin every 0.36 um
on each of M3 and M5), the corridor counts of section 8.2, the channels of
11.976 um, the IR-drop shares at the unchanged 50 um bump pitch and the
egress macros with their halos inside the slice row were checked and found
sound.

6. Corridors of 57 um
=====================

The change to the corridors was worked through in the same way. Its case is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R16
     - Whiting-FDP Specification, section 8.2 leaves 57% of a 48.9 um
       corridor's tracks to pin access, power vias and slice pin drops. A
       trial global route of the placed top, with a quarter of each layer
       held back, ends with 43,172 overflows, most of them in the north
       corridor between x 350 and 500 um and 700 and 850 um, where each
       slice's 1,231 north pins drop into the rows that also hold the
       repeaters of both slices of a side.
     - Major
     - Both corridors grow to 57 um. The outline becomes 1,141.9 by
       227.6 um (5.0 to 1), and the same trial route ends with 26,248
       overflows.
     - Trial global route of the top placement run

The outline (5.0 to 1), the slice origins and channels, which do not move
along the row, the pin spans, which depend on the die width alone, and the
corridor counts of section 8.2 were recomputed. The IR-drop shares were not
recomputed for the taller die.

4. Bus plan review
==================

The bus plan of the top level (Whiting-FDP Specification, section 8.10) was
reviewed in the same way, against the requirements and the plan alone,
with the stage table recomputed in independent OpenSTA models of the
corridor stages. Its cases are listed below, with the change made to the
plan for each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R17
     - A column's 80 um stage on M4 that also drops 50 um on M5 to a slice
       pin reaches 107 ps of slew at the pin and 98 ps at the next
       repeater, over a0's 90 ps. Over all pin positions 24 to 42% of the
       stages on M4 lie between 70 and 90 ps, which would leave the a1 ECO
       770 to 1,460 changes at the top against about 520 allowed. A merge
       gate OR2x2 that drives a 50 um rise and 48 um of M4 reaches 126 ps.
     - Serious
     - Each slice pin that the top drives gets a tap buffer on its wire's
       lane above the pin, and each pin that a slice drives a pickup buffer
       there, so no drop loads a column's stage. The merge gate is an
       OR2x6 on the outer wire's lane.
     - Slew at 70 ps on the bus wires, run 32's global route
   * - R18
     - The completion and request buses leave out the slice's driving stage
       and the stretch from the edge column to the OR that merges both
       sides beside the packer. With 25 to 50 um drops the completion bus
       takes 409 to 443 ps against the 400 ps of the plan.
     - Major
     - The pickup buffers take the drops out of the stages. A path from a
       slice output has 450 ps, the outside share less skew, uncertainty
       and the capture register's setup, and the plan now counts the
       second OR and the stretch inside the centre region (430 ps on M4).
       Capture registers for each side at the edge of the centre region
       were not added, since the estimate meets the budget.
     - Setup from the S0 and S3 ``cpl_`` and ``mrq_`` pins, run 32's
       global route
   * - R19
     - The stage table was made without its stated 5% derate, because the
       derate was set before the chain was linked. With it, a BUFx6f stage
       of 80 um on M4 is 51.1 ps, not 47.7 ps, and the response bus to S0's
       far pin takes 460.5 ps against 445 ps.
     - Major
     - The table is made again with the derate on cells and wires after
       linking (50.1 ps). The response bus's estimate is 378 ps of wire
       against 400 ps, with the tap buffers. A copy of the response
       register at each edge of the centre region was not added.
     - Setup to the S0 and S3 ``rsp_`` pins, run 32's global route
   * - R20
     - The script took a column only where the farthest pin lay 15 um
       beyond it, so a stage could drive 94 um and a drop, 134 ps of slew
       on M4 with a 55 um drop.
     - Major
     - A column is taken wherever a pin lies 3 um beyond it, and the
       margin between a column and a chain's ends is 10 um. No held wire
       between two planned cells is longer than 90.8 um, lane offsets
       included.
     - The script's output of run 32
   * - R21
     - The shortest boundary paths arrive 41.5 to 44.9 ps after the launch
       clock at FF, and those of nets with no repeater 37.5 ps. With 30 ps
       of skew between the levels a1 keeps about 0 ps, and the plan set no
       such skew limit; 100 ps of skew scaled to FF would miss by 26 ps on
       about 1,500 paths.
     - Major
     - The clock plan holds the skew between a top register and a slice's
       port registers to 30 ps at FF, and hold repair pads the rest.
     - Hold at FF and port skew, run 32's clock tree and sign-off
   * - R22
     - Beside the centre the north corridor carries about 1,380 wires,
       96% of the 1,436 continuous tracks of M4 and M6, and its edge
       column holds about 1,380 repeaters in 182 lanes. Section 8.2 put
       the configuration bus in the south corridor.
     - Major
     - Section 8.2 is corrected. The remaining wires go to M2, left at 40%
       in the corridors. The columns were not staggered between buses.
     - Overflow between x 440 and 480 um in run 32's global route
   * - R23
     - The plan counted 10,000 repeaters at the top, where one repeater a
       column needs at least 10,600 and probably about 23,000.
     - Minor
     - The specification gives the script's own count, 28,064 buffers and
       2,208 merge gates, and the a1 bar is taken against the final
       instance count.
     - The script's output of run 32
