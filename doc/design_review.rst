Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it.
A second reading of the plan against the requirements added cases S1 to S4. Every accepted finding has a test
or run. The bench runs named below are those of the testbench section, and each entry says where the fix lives.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - Mode C, a carrier with pilots in odd symbols. Symbol 2 leaves during burst 6 and needs the pilots of
       symbols 1 and 3, but with two entries per carrier the pilot of symbol 5 has already replaced that of
       symbol 1. Half the grid carriers of every mode C symbol get a wrong estimate.
     - serious
     - Three entries per grid carrier in mode C, two in A, B and D, addressed by slot and grid index. An entry
       is read before a new pilot replaces it (gain reference section).
     - Bench run ``mode_c_channel``: mode C with a channel that changes every symbol, checked against the
       model cell by cell.
   * - R2
     - Mode D puts every carrier on the grid. Two reads per output carrier (one where the symbol holds the
       pilot) and one write per three carriers fill the gain-reference port. Loading the interpolator window
       at the start of a burst breaks the latency.
     - serious
     - The arriving pilot bypasses the macro, and the first grid values are fetched in the gap before the
       burst. The FFT contract keeps bursts of one tuner at least 32 cycles apart. The gain reference
       section gives the access schedule per mode.
     - Bench run ``mode_d_min_gap``, with the latency of every cell measured.
   * - R3
     - A product across symbols is random on most time-reference carriers, because the symbol before the time
       reference carries data there. Frame start, pilot phases, msc_symbol and the FAC positions all fail.
     - serious
     - The time-reference correlator multiplies each cell by the conjugate of its lower neighbour in the same
       symbol and sweeps the integer offset against the known phase steps.
     - Bench run ``acquisition``: unknown start, random data cells, a phase slope and a nonzero integer
       offset.
   * - R4
     - An asynchronous reset of one domain changes registers that the other domain reads at any time, so two
       readers can act on different values for a cycle, and a reader can go metastable.
     - serious
     - Both reset synchronizers time assertion as well as release (see S3), and every register resets
       synchronously.
     - Bench runs ``reset_core`` and ``reset_axi``. The netlist holds no flop with an asynchronous clear in
       functional mode (structure of the synthesized netlist, in the flow's run record).
   * - R5
     - After a restart, the first released symbols interpolate from gain-reference words not written since the
       restart, and gate simulation from random memory contents differs from start to start.
     - serious
     - A per-tuner count of complete bursts since the restart holds the output invalid until every pilot that
       the next symbol needs is stored. Stored symbols of the old mode are dropped.
     - Bench run ``restart`` against the model, and gate simulation from random starts (sign-off gatesim).
   * - R6
     - One tuner in mode A and the other in mode D, bursts back to back. A mode-dependent latency would make
       cells of the two tuners meet on the one output port.
     - minor
     - One latency for every mode and every FI_TAPS value, padded to mode A's.
     - Bench run ``workload`` (modes A and D back to back), with the latency checked in every run.
   * - R7
     - At the lower band edge in mode A, a 4-tap window kept whole by shifting up reaches carrier k+11, 22
       cycles after cell k.
     - minor
     - No window reaches more than FI_TAPS/2 grid steps above k. At the edges the window uses fewer taps.
     - The bench measures the latency of every cell, the first and last carriers included (run ``modes``).
   * - R8
     - The SRAM access time at the slow corner is 6.4 to 6.6 ns (5.2 ns for the 256x64). Any logic after a
       read in the same cycle leaves too little of an 8.474 ns cycle.
     - minor
     - Read data is registered in the wrapper next to the macro. The traceback registers its read before
       the state select.
     - Placed timing at the slow corner at 8.81 and 8.474 ns, with the SRAM read paths listed in the run
       record.
   * - R9
     - The bench list of the plan counts 13 runs, over the limit of twelve.
     - minor
     - The latency of all four modes is measured in one run through mode changes.
     - The run list in design.json (eleven runs).
   * - R10
     - Rows N and C1 hold 1,986 um of macros. The platform's 40 um macro halo used as spacing overflows the
       row by about 126 um.
     - minor
     - Gaps within a row of 20 to 40 um, hard-blocked, and channels sized at the first floorplan from the
       measured cell area.
     - The first floorplan run, and the floorplan check in CI (keep-outs, orientations, pin sides).
   * - R11
     - The size bar of twice the planned cells lets a netlist three times the planned 32,000 cells pass the
       size check.
     - serious, as reported
     - Not changed. The planned count is an estimate and the bar is a ceiling against a runaway synthesis.
       FI_TAPS is chosen by comparing the measured count with 32,000.
     - The first-synthesis run record, with the count at each FI_TAPS value tried.
   * - S1
     - Restart burst counts read as "bursts before valid output" allow output made from data stored before the
       restart. In mode C, output could start with symbol -3.
     - serious
     - The first valid output is symbol 4, 2, 1 or 2 (modes A to D), counting the first complete burst
       after the restart as symbol 0. It leaves during burst 8, 6, 5 or 6. The cell store section and the
       model use this reading.
     - Bench run ``restart``, which counts the bursts before the first valid cell in every mode.
   * - S2
     - Mode B has only two neighbouring time-reference pairs (carriers 48-49 and 49-50), both with a phase
       step of zero, so about ten false matches occur per frame.
     - serious
     - The correlator also uses the neighbour pairs that include the gain and frequency references of the
       frame's first symbol (about 16 in mode B).
     - Bench run ``acquisition``, with the other tuner in mode B.
   * - S3
     - The reset synchronizer clears asynchronously, so its output reaches the synchronous reset inputs of
       the configuration registers inside their setup window. Core flops cleared asynchronously feed the status
       registers that the AXI read mux samples.
     - serious
     - Assertion is synchronized as well as release, in both domains, by flops without an asynchronous
       clear. Every functional register resets synchronously. Clock gates are held open during reset.
     - Bench runs ``reset_core`` and ``reset_axi``. The synchronizers appear in the crossings check with
       the reset scheme.
   * - S4
     - The two clock ports enter on opposite edges through separate chip-level branches. Sign-off assumes
       they arrive together, so a skew of 200 ps breaks crossing paths that pass with the 50 ps hold
       uncertainty.
     - serious
     - The integration notes state a maximum skew of 100 ps between the two clock ports. The constraints add
       it to the inter-clock setup and hold uncertainty in both directions, for base and ECO.
     - Timing sign-off in mode func (inter-clock paths), at the base and the ECO period.
   * - LP-1
     - LP, fg acquires in mode A. The frame sweep ends about 166 cycles after the last cell and pulses the
       restart a cycle later, when the estimator's coarse gate has closed. A burst count behind that gate
       keeps its pre-sync value, and the first synced burst leaves with msc_valid high on gain-reference
       words written before sync. Loss of sync and mode change would miss a CRC and alarm unit gated
       between FAC blocks the same way, and the bench reads fac_alarm only at fac_valid.
     - serious
     - A gate's enable is the OR of every load condition of its registers, events from other units and from
       the AXI domain included. The cell store's burst state has a gate of its own whose enable holds
       restart, first cell and burst end; the alarm registers, the frame sync's event outputs and the
       clear-request crossing stay on the free clock.
     - ``make lp-lockstep``: LP beside the base on all twelve runs, every output in every cycle. It fails
       when LP's burst gate loses the restart (lp/lockstep/burst_restart_lost.patch: acquisition fails on
       msc_valid from cycle 20169) and when the alarm registers are gated by the FAC report alone
       (alarm_sync_lost.patch: restart fails on fac_alarm_bg, while the bench passes). Both in CI.
   * - LP-2
     - LP, signed off at 8.81 ns for a later stepping that runs at 118.0 MHz: setup at 8.474 ns unchecked,
       and a power goal met at 113.5 MHz says nothing at the stepping's clock.
     - serious
     - LP is synthesized, repaired and signed off at 8.474 ns, and its workload runs at 8.474 ns. The locked
       limits add period_ns at most 8.474 and power_mw at most 48.0. Idle power is compared with the ECO
       revision's at the same clock.
     - Whole sign-off of sardinia_fac_lp (slack, clocks, power and goals), and ``make lp-idle-power``.
   * - LP-3
     - LP, the idle case kept outside tests/cases: the locked bench fails on a missing control file.
     - minor
     - tests/cases/idle, written by model/gen_cases.py, which also writes its power window
       (window.toml). Every other case is unchanged.
     - LP's bench runs idle; the generator check in CI passes for every case.
   * - LP-4
     - LP, port registers behind a gate whose subtree arrives early lose setup on free-to-gated paths and
       break the clocks check's spread.
     - minor
     - The tree builder balances every gate's leaves against the free leaves. The gate report gives each
       gate's leaves against the free leaves' mean at both corners; port registers may sit behind gates.
     - Sign-off's clocks check (port skew per corner) and ``make lp-gate-report``.
   * - S125-1
     - s125, the worst logic ends at 8.0 ns are in the gain reference's division (ph2_theta to rom_sin, -0.317
       ns at sign-off on the base's layout at 8.0 ns), not in the SRAM reads, and the plan held that no stage
       could be added.
     - serious
     - Three stages between PH1 and MUL in s125's own module file; the pilot queue's wait shortens by three
       cycles in every mode, and FI_TAPS of 4 and more are refused at elaboration (gain reference section).
     - ``make s125-lockstep`` (eleven runs, no output differing; seen failing with the pilot flag one stage
       early), the bench's latency 26 in every mode, and sign-off's slack on s125 (+0.055 ns, the division's
       ends no longer among the worst).
   * - S125-2
     - s125, one set of wire values fitted to the slow corner and the flow's own extraction would leave the
       flow's slack off sign-off's, hold most of all.
     - serious
     - Per-corner layer and via values fitted net by net to sign-off's extraction, routed figures from the ECO
       round's extraction, and a hold margin of 0.10 ns from the endpoint comparison (runs/speed_grade.rst).
       On the routed base the ECO round's extraction still reads setup 0.084 ns pessimistic; on s125's
       layout it agreed within 0.004 ns.
     - ``make s125-correlation`` on the routed base (fails its 0.05 ns setup target on the flow's extraction,
       as recorded) and sign-off's slack against the ECO round's on s125.
   * - S125-3
     - s125, placed timing within 5 % of 8.0 ns lets a layout reach routing that cannot close.
     - serious
     - Routing starts only when post-tree timing with propagated clocks meets setup. Each run records
       placed, post-tree, routed and sign-off slack.
     - The runs table of runs/speed_grade.rst (run 2: +0.248, +0.056, +0.059, +0.055 ns).

Findings of the project's own
-----------------------------

These were found while the units were written and placed. Each is fixed or explained in its unit section.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - P1
     - A sweep of the time-reference correlator over nine offsets cannot finish in the 32-cycle minimum gap
       between bursts of one tuner, so a tuner acquires only where its bursts leave at least 9P + 22 cycles
       after burst_end (P known pairs).
     - minor
     - Acquisition needs ordinary gaps, which a real FFT gives. Once synced, the frame-start check at offset
       0 is accumulated during the burst and needs no sweep, so tracking holds at the minimum gap.
     - Bench run ``mode_d_min_gap``, which acquires with wide gaps and then runs at 32 cycles.
   * - P2
     - The test-mode choice of the reset synchronizer, left to synthesis, came out in one netlist with a
       consensus term through which the raw reset port reached core registers with test_mode low.
     - serious
     - The choice is an instantiated kit mux.
     - The crossings check of sign-off on the final netlist.
   * - P3
     - The first gain-reference schedule read the arriving pilot around the memory in modes B and D too,
       where the later pilot of the interpolation is in fact the stored one.
     - serious
     - Only mode A uses the arriving pilot. In modes B and D it overwrites the slot just read.
     - Bench runs ``modes`` and ``mode_d_min_gap`` against the model.
   * - P4
     - The FAC position tables, written as case statements, map to a priority chain of about 40 gates in
       front of the buffer enables, 1.1 ns over the cycle at 8.474 ns after placement.
     - minor
     - The lookup is two one-hot decodes with a flat AND-OR over tables built at elaboration.
     - Placed timing at 8.81 and 8.474 ns.
   * - P5
     - Under the FFT contract the last FAC cells of the two tuners are at least 168 cycles apart and a
       decode takes 161, so a FAC block never waits for the other tuner's decode at the top level.
     - minor
     - The waiting path stays, since a change of the FFT's burst order would reach it. The ``fac`` run puts
       the second block 7 cycles after the decoder goes idle, the closest that legal traffic allows.
     - Bench run ``fac``. The waiting path itself is not reached by the bench.
   * - P6
     - The signed-off outline was sized from the four-tap synthesis and was 1.3 % larger than 53 % of the
       frozen netlist (die 4,733,715 um2, 52.2 % at the floorplan), with the channels empty beside rows C1,
       C2 and S.
     - minor
     - Core and die derived again from the frozen netlist at the floorplan stage (die 2,733.60 x 1,708.56 um,
       52.9 %), with the channels and the lower band narrower.
     - Sign-off goal ``die_area_um2``, ``make floorplan-check`` and ``make utilization`` on the base of
       787c09b.
   * - P7
     - The base was repaired against the ECO period of 8.474 ns, so the base stepping carried sizing for a
       clock that it does not ship at.
     - minor
     - Placement and tree repairs run against 8.81 ns with a margin of 0.2 ns, the largest gap measured
       between the flow's timing and sign-off's. The layout tool still sizes every cell for slack and area,
       and the base meets 8.474 ns by +0.418 ns at sign-off, so the ECO starts without a failing path.
     - Sign-off of the base, ``make base-at-eco-period``, and a placement with a margin of 0 (+0.970 ns).
   * - P8
     - core_clk insertion moved from 1.9 to 3.2 ns between placements, and the integration notes gave none.
       A bound of 160 um between tree cells strung repeaters along every branch (25 levels).
     - minor
     - The tree builder spaces the tree itself (10 levels, 1.76 ns at the slow corner at sign-off), and the
       integration notes give insertion and skew of both trees at three corners.
     - ``make clock-report`` and sign-off's clocks check on the base.
   * - P9
     - The scan shift simulation ran in Verilator, not in the team's simulator.
     - minor
     - It runs in the simulator on the kit's cell models, from an X start.
     - ``make scan-flush`` on the final netlist, and two planted faults (a cut chain, a bypassed flop).
   * - P10
     - The kit's density rules were never run. On the base they miss every global minimum (Metal2 14.4 %
       against 35 %) and the 800 um windows on Metal1 to Metal5, because the block has no metal fill.
     - minor
     - TopMetal2 density is the chip's by the specification. The other layers need block fill, which is
       open (run record "Density rules on the base").
     - Sign-off's drc with the density rules, once.
   * - P11
     - The free sites held plain fill alone, so the block had no decoupling of its own for the 0.38 nC that
       the workload draws in a cycle.
     - serious
     - Every free stretch of the rows takes decap cells before detailed routing, those beside the clock
       leaves, the add-compare-select registers and the multipliers first. 5.23 nF in 153,351 cells hold a
       whole cycle's charge to a droop of 6.4 % (floorplan, Decoupling).
     - ``make decap-budget`` on sign-off's power of each instance, and sign-off's drc (M1.b) and routing
       on the base with decap.
   * - P12
     - The filled copy of the GDS missed the kit's global Activ density (32.6 % against 35 %).
     - minor
     - The decap cells bring Activ to 37.5 % before fill and 41.0 % with the Activ fill of the core ring and
       the SRAM gaps.
     - Sign-off's drc with the density rules on the filled GDS of both revisions.
   * - P13
     - The signed-off GDS carried no fill, so the chip would have received a layout other than the one that
       was judged for density.
     - minor
     - The flow fills the merged GDS itself (``6_final_fill.gds``). Sign-off and ``make views`` take that file
       in both revisions.
     - Whole sign-off runs of both revisions on the filled GDS.
   * - P14
     - The block had no spare cells, so a functional fix in a later stepping would have needed every mask.
     - serious
     - 79 groups of twelve spare cells on a 240 x 150 um grid over bands and channels, tied low and
       ``dont_touch``, with a spare flop on the core_clk tree in each (floorplan, Spare cells). Their clocks
       cost 1.20 mW.
     - ``make floorplan-final``, which fails on an untied spare input, and sign-off's equiv, structure and
       clocks checks with the spares in.
   * - P15
     - The README named release 1.0 by a tag that the landed repository does not carry.
     - minor
     - Releases are named by commit in the README and the release record.
     - None needed.
   * - P16
     - The static IR drop fell from 0.39 % to 0.06 % between two sign-off runs and the cause was not recorded.
     - minor
     - The layout of the first run (b7ea8a6) with its own source list reads 0.055 % under the sign-off
       command now installed, so the change came from the command, not from the layout or the sources
       (run record "Production layout"). The chip's share is now given with half the feeds as well.
     - ``make ir-sparse``, sign-off's ir check with every second TopMetal2 rail.
   * - P17
     - Revision A1's RTL, bench, model and cases, edited in place, would have moved the stage keys of the
       frozen base and ECO revision, whose masks are fixed.
     - serious
     - A1's changes are patches in ``eco/a1``, which ``make a1-src`` applies to copies in ``build/a1/src``.
       A1 has its own synthesis target, design file and sign-off configuration (run record "Revision A1").
     - ``make signoff`` from a clean checkout: both released revisions rebuild with DEF byte for byte as
       release 1.1, and sign off again.
   * - P18
     - The spare flop's RESET_B is tied low. Tied to the active-high reset it holds F_t at 0; an inverted
       reset makes the register asynchronous, which fails equivalence with the RTL; the raw reset pin
       bypasses the synchronizer and fails the crossing check.
     - serious
     - RESET_B is held high by the group's spare inverter on its own tie-low net, and the reset comes in
       through D by the spare AOI21, as in every other register of the block.
     - Sign-off's gatesim (from all ones and random starts), equiv, rtl and crossings on A1, and
       ``make xcheck`` on A1's RTL.
   * - P19
     - The router's incremental mode moves neighbouring nets and the clock trunks whatever their wire type,
       so a patch routed in place would change wires that were signed off.
     - serious
     - A scratch session from the patched DEF holds every other net as special wiring, routes the patch's
       nets alone on Metal2 and Metal3, and its wiring is spliced into the DEF. Nets that only gain a pin
       keep their wires and get a tap. No antenna diode is added.
     - Sign-off's frozen check: 45 nets rerouted, the patch's own count; nothing from Via3 up changes.
   * - P20
     - A [frozen] list of the layers that may change would have proved nothing about the others.
     - minor
     - ``layers`` names the held ones: Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1. ``keep`` holds
       outline, pins, pin order, ports, placement, base layers and clock tree.
     - Sign-off's frozen check on A1, and ``make a1-masks`` on the filled GDS of both.
   * - P21
     - A spare flop sits on no scan chain, so A1's two new registers would have broken full scan.
     - serious
     - Each F_t flop takes its scan input through its group's spare multiplexer, selected by scan_en, and is
       spliced into the nearest chain link that lies on Metal1 to Metal3: chains 9 and 7 grow to 520 flops.
       The chain ends join their ports over Metal4 and Metal5, which a splice at the end would change.
     - ``make scan-flush`` with A1's spliced cells, ``make floorplan-final``, which fails on a mux that does
       not select on scan_en, and sign-off's scan_shift mode.
   * - P22
     - LP's fine gates split some arrays of registers over several gates (the guard correlator's read
       stages, the time-reference test stages, the gain reference's stage tags). Read as RTL, each became a
       memory with write ports on several clocks, which sign-off's RTL check and its mutant prover cannot
       model: survivors were not tried for equivalence, and the RTL check could not run.
     - minor
     - LP's RTL declares those arrays packed. The function and the netlist's registers are unchanged.
     - Sign-off's rtl and mutants checks on LP, the bench and ``make lp-lockstep``.
   * - P23
     - In LP the flow's clock report counts a gate's own clock pin among the port registers, because a port
       reaches the gate's enable. The gates sit one to four levels higher in the tree, so the report's
       spread at the port registers reads 0.67 ns at the slow corner, where the flops alone lie within
       0.11 ns of their mean.
     - minor
     - The report counts flops only, at the port registers and at the crossing registers, and lists how many
       gates it left out. A gate's clock pin is judged by its gating check. It also fails when a port register
       lies more than 0.265 ns (the setup uncertainty) off its clock's mean at either corner. On LP the
       port-register spread now reads 0.112 ns. The base, the ECO revision and A1 keep their port-register
       figures, and only their core_clk registers capturing from axi_clk moved, because one of them was
       a gate (runs/release.rst, release 1.3).
     - ``make clock-report`` on the four revisions, and ``make clock-report-negative``: a copy of the routed
       base with one port register behind two delay cells, on which the report fails (+1.225 ns slow,
       +0.525 ns fast).
   * - P24
     - The views' own comparison of block and model (flow/views/port_timing.tcl) began to count clock-gate
       enables in the block's period for LP, after the base, the ECO revision and A1 had been released with
       views written by the earlier scripts. Their views were not written again, so nothing showed whether
       a chip team taking the later release would get different views.
     - minor
     - The change is in the comparison only, not in the scripts that write the views. Written again from the
       same databases by both sets of scripts, every view of the three revisions is the same file, and their
       block periods in the comparison did not move, since no gate enable is the worst path of those
       revisions.
     - ``make views-release-compare`` (release 1.2's scripts against the release commit's, file by file,
       with the Liberty periods and arcs), run by ``make signoff``.
   * - P25
     - Four mutants survived on LP's RTL, two of them not traced, and the record of the bg loss-of-sync
       survivor described another change (the whole loss branch held off) than the one drawn (only the bg
       candidate symbol not loaded at a loss).
     - minor
     - Each was traced to the registers that read it (testbench section, Low-power derivative). By the
       traces no legal input shows any of them at an output, so no test could be added, and they stay open
       without a finished proof. The bounded proof of the interpolator's survivor found no difference in
       five cycles, and its unbounded proof ran out of time.
     - ``make lp-lockstep`` with each wrong copy in lp/lockstep/survivors: twelve runs, no output differing.
   * - P26
     - The flow constrains each pin to its edge only, and the pin step places it for the layout's own
       placement. LP's pins therefore lie at other places than the base's (387 of 430), although the
       specification gives LP the base's pin places, and its records said the pins were the same.
     - minor for the base's revisions, a miss for LP
     - The speed grade places every pin at the base's place, layer and size from the base's routed DEF
       (scripts/pin_places.py). LP's first layout stayed as signed off in release 1.3; its second layout
       takes the base's places (P28).
     - ``scripts/compare_slot.py`` (``make s125-slot``): 0 differences on the ECO revision and on s125, 387
       pins on LP.
   * - P27
     - The gain reference section called a burst that is cut short and followed soon by the same tuner's
       next burst outside the stream contract, although the interface specification defines it (both
       bursts are incomplete and the tuner restarts). A unit comparison had shown the speed grade writing a
       queue word that it never stored, and no block-level run looked at the case.
     - serious
     - The generator writes ``cut_bursts`` (four cuts a tuner in all four modes, one just after a gain pilot,
       the next burst 2 to 30 cycles later). The lock-step comparison counts an unknown on either side as a
       difference and also compares the gain reference at its ports. No output of s125 or LP differs from
       the base's in any cycle, and none is unknown. Since the input stage gives no first cell to a burst
       closer than 32 cycles to its tuner's last cell (P38), s125 and the base also agree at the gain
       reference's ports in every run.
     - ``make s125-lockstep`` and ``make lp-lockstep`` (``cut_bursts`` with every run),
       ``make s125-lockstep-cut-negative`` (pilots of every bus cell, queue never cleared, fails on
       ``cut_bursts``), all in CI;
       ``make s125-unit-compare`` (passes, 12 runs).
   * - P28
     - LP did not sit at the base's pin places (P26).
     - serious
     - LP's second layout reads the base's pin places from flow/slot_pins.tcl, which ``make slot-pins``
       writes from the base's routed DEF for LP and s125 alike. Setup +0.076 ns, hold +0.061 ns, 24.9 mW.
     - ``make lp-slot``: 0 differences. SIGNOFF PASS on ``signoff/sardinia_fac_lp.toml`` with ``--record``
       (runs/low_power.rst).
   * - P29
     - The flow's own extraction read 4.6 % more capacitance than sign-off's on the routed base, and setup
       0.084 ns more pessimistic, with no cause named.
     - minor
     - Both use the same rules file, corner factors and coupling threshold. The router's main extraction
       engine splits capacitance otherwise (1.76 times sign-off's coupling, 0.77 times its ground); its
       older engine matches sign-off's coupling within 0.3 % and reads 2.2 % more in all, mostly on Metal2
       and TopMetal1. s125's ECO rounds now take the older engine, and s125 was laid out and signed off
       again. The flow's via resistance stays at the platform's 2 ohm against sign-off's 20 ohm.
     - ``make s125-correlation`` (PASS: setup -0.029 ns, hold -0.018 ns on the routed base),
       scripts/compare_extraction.py, runs/speed_grade.rst.
   * - P30
     - The README had grown to 22,600 characters and disagreed with itself on the configurations that
       ``make signoff`` builds and on what CI runs.
     - minor
     - The README keeps the opening, the picture, the targets table, the release line and one line for each
       open item. The make targets moved to doc/targets.rst, the full account of what is closed and open to
       runs/status.rst.
     - Reading.
   * - CR-1
     - The plan kept the base's utilization bars for cr. Macros and the frozen netlist's cells fill 60.2 % of
       cr's core at the floorplan, against the floorplan check's 53 +- 2 %, and the base's routed cells would
       give about 61.6 % against the routed check's 60 %. cr would fail both for a reason that says nothing
       of its layout.
     - serious
     - cr's own bars from its slot, in cr/config.mk: 60 +- 2 % at the floorplan and at most 65 % routed, the
       most that leaves the free rows for a droop of 10 %. The base's bars stay for the five released
       configurations.
     - ``make floorplan-final`` and ``make utilization`` with cr's settings: 60.1 % at the floorplan, 61.5 %
       routed (runs/cost_reduced.rst).
   * - CR-2
     - The own checks read the base's outline: routed utilization the base's CORE_AREA, the floorplan check
       its four rows in code, the power-source check the base's core top. On cr's DEF they would print the
       base's figures or fail every other arrangement whatever its merit.
     - serious
     - Every check that reads an outline (floorplan and scan, routed utilization, power sources, decap
       budget, clock report) takes the layout's settings file through make (scripts/settings.py), reads the
       die, core and rows from the DEF or database that it judges, and stops when they are not the
       settings'. Rows, spaces, pin regions, bars and the least spare count come from the settings.
     - Each check on cr with cr's settings; ``make cr-outline-negative`` (all five stop on cr's outline with
       the base's settings, in CI on the placed DEF); the released configurations' checks print the same
       figures as before.
   * - CR-3
     - The spare grid from the core's corner leaves cr's west channel without a column and the top of the
       core without a line, so registers there would be up to 2.2 pitches from a group.
     - serious
     - The spare script takes its grid from the settings when they give one (``SPARE_GRID_X``,
       ``SPARE_GRID_Y``): cr's columns run from the middle of the west channel to the middle of the east
       channel, its lines from 75 um inside the south edge to 75 um inside the north edge, each step at
       most the pitch. The base keeps its grid. On cr alone (``SPARE_SHIFT``), a group whose point falls
       on an SRAM or a blocked gap moves to the nearest free place within a quarter step of the point.
     - ``make floorplan-final`` on cr: 83 groups (least 75), farthest register 0.95 pitches; the planted
       spare fault still fails. On the fixed RTL: 85 groups (least 77), farthest register 0.76 pitches
       (1.05 without the shift), and the planted spare fault fails.
   * - P31
     - The integration notes named three inputs with an antenna diode inside the base, where the base's
       abstract of release 1.4 gives four others.
     - minor
     - The notes now name the abstract's four (``axi_rst_n``, ``scan_in[1]``, ``scan_in[10]``,
       ``scan_in[13]``).
     - Reading of the abstract's pins with a diffusion area.
   * - P32
     - A TUNER_CONFIG occupancy that the active mode does not define. The cells leave with occupancy 3's
       range, but ``gain_boosted()`` looked up the raw field and found no boosted edge, so the four edge gain
       references were divided by sqrt(2) instead of 2 and their estimates, CSI and FAC soft values were off
       by sqrt(2) with ``msc_valid`` high.
     - serious
     - The generated lookup falls back to occupancy 3 like ``carrier_min()`` and ``carrier_max()`` (DRM
       parameters section). The count still restarts on any change of the field.
     - Bench run ``restart``, part with occupancy 0 written in mode D: the edge estimates against the model.
   * - P33
     - Silent input. With S = E = 0 the coherence test read 0 >= 0 and passed, so every sweep found a frame at
       d = -R and the correction word ran to its limit, and a synced tuner that went silent never lost sync.
     - serious
     - The coherence test also needs E >= 64, above what rounding noise reaches (time-reference section,
       Coherence test), in the RTL and the model.
     - Bench run ``acquisition``: a synced bg that goes silent loses sync at its second frame start, and
       sweeps over zero cells and weak noise find no frame and leave the offset and correction word alone.
   * - P34
     - An occupancy change seen 4 to 30 cycles after a burst's last cell, with the next burst 32 cycles
       after that cell. The units took their context 31 cycles after the last cell, in the very cycle of the
       next first cell, so the burst kept the old occupancy, the count did not restart and cells left valid
       with the old carriers.
     - serious
     - The input stage puts the mode and occupancy with which it flagged the first cell on the cell bus
       (``c_mode``, ``c_occupancy``), and the cell store, gain reference and frequency interpolator latch them
       at that cell (cell store section, Burst count and restart).
     - Bench run ``restart``, part with occupancy 5 seen five cycles after the last cell and the next burst
       32 cycles after it: no valid output from that burst.
   * - P35
     - A cell of one tuner inside a burst of the other was written at the base of its own tuner's last burst
       plus its place in the other burst, and overwrote a stored cell that left valid later.
     - serious
     - The cell store follows bursts by tuner and range, and stores and passes on only the cells of a burst of
       their own tuner (cell store section).
     - Bench run ``reset_core``, part with a cell tagged bg inside an fg burst: bg's stored cells unchanged.
   * - P36
     - Cells one cycle early moved a write of the cell memory into the cycle of a read of the same tuner.
       The request logic gave the port to the write and dropped the read, and a cell that the validity rules
       keep left with the previous read's data.
     - serious
     - A read always takes the port, and the write of the broken burst is dropped (cell store section).
     - Bench run ``reset_core``, part with cells one cycle early from carrier -60.
   * - P37
     - The cell store's burst check did not know a burst's range. A cell right after Kmax, or a missing cell
       after the latched Kmax when the occupancy was written inside a burst, counted as a break and dropped
       outputs that output validity rules 4 and 6 keep.
     - minor
     - The burst check ends each burst at the Kmax of the occupancy latched at its first cell, and cells
       beyond it or outside a burst break nothing (cell store section).
     - Bench run ``reset_core``, parts with a cell of carrier 70 after a mode C burst and with an occupancy
       write inside a mode A burst.
   * - P38
     - A burst of one tuner that started less than 32 cycles after that tuner's last burst was taken as
       complete: it was counted, gave a correction word and kept the tuner from restarting, although the
       interface specification's cell stream rule makes it incomplete.
     - serious
     - The input stage flags a cell at Kmin as a first cell only when no cell of its tuner was at the port in
       the 31 cycles before it (input stage, Port registers), so such a burst ends incomplete (burst check).
       The model does the same.
     - Bench run ``reset_core``, parts with the next symbol's burst 27 cycles after a mode A burst of fg and
       17 cycles after a mode B burst of bg.
   * - P39
     - A first cell of a tuner less than 26 cycles after its complete burst reloaded the cell store's read
       base, label and validity, and the contexts of the gain reference and frequency interpolator, while
       that burst's last cells were still in the pipeline. They left valid with another symbol's cells or
       label.
     - serious
     - The same spacing rule as P38: no unit latches per-burst state at a cell that follows its tuner's
       cells by less than 32 cycles, and the pipelines hold a burst's cells for less than that (cell store
       section, Output validity).
     - Bench run ``reset_core``, parts with bg's next burst 17 cycles after its last cell and with a bg cell
       at Kmin two cycles after it in fg's burst.
   * - P40
     - Two Metal2 filler squares of LP's filled GDS stood 0.39 um apart at (694.075, 633.950), against the
       kit's 0.42 um (M2Fil.b). Sign-off's drc leaves the kit's extra rules, which hold the filler's own
       width and space, out of a block of this size.
     - serious
     - Each round of the fill takes the area within its gap of every square placed before it out of what
       the next round may fill, and the fill holds every filled layer to the kit's filler width and space
       rules before it writes the GDS (block fill run record, Fill rules).
     - ``make fill-cases`` (that window of LP's Metal2, and each filler rule broken once); the fill's own
       check on the six layouts; ``make drc-window`` with the kit's main and extra rules on LP's window.
