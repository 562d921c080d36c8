kingklip_roi design review
==========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each finding below was shown with its
failing case, and the plan was fixed. The table keeps the result. A later
change to the architecture is reviewed the same way.

A State of "open" means that the covering test or run does not exist yet. R15 came from the first placed runs and was reviewed in the same way. R16 to R20 came from a second reading of the plan against the requirements, after RTL freeze. R21 to R29 came from closing the misses of run S5: the skew model, the correlation of the flow with sign-off, and each class of the worst setup and hold paths. R30 to R35 came from the power recovery of release 1.1, and R36 to R41 from the spare cells of release 1.2. E1 to E4 came from the review of the metal-only change of release 1.2.1 (the feature origin setting), E5 to E10 from its runs, and E11 to E15 from a later reading of 1.2.1. C1 to C5 came from the review of the compact derivative, and C6 to C13 from its runs. G1 to G5 came from the review of the 1.6 GHz grade of the compact derivative, and G6 to G16 from its trials and release. L1 to L3 came from a later reading of how every product orders a keyframe field against its map and list, and of what CI judges on the derivatives. L4 came from the hand-off views of release 1.2.2.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Inference takes longer than the interval. A second keyframe field
       zeroes the store before the first keyframe's map and list arrive, so
       the next pass pools old boxes with new motion. Intra requests repeat
       every field, and after reset no request is ever made.
     - high
     - Pending counts of maps and lists per keyframe field, passes only when
       both are zero, unexpected loads dropped with a sticky error, a start
       request after reset, one outstanding request repeated after INTERVAL
       fields.
     - testbench runs test=requests and test=stress
     - closed
   * - R2
     - A 10-track list after a 200-track list leaves 190 stale tracks, an
       empty list leaves all of them, and after reset the SRAM holds random
       tracks.
     - high
     - A track count register, reset to zero and set at the tlast of each
       complete list. A pass covers tracks 0 to count-1.
     - testbench run test=tracks, and sign-off's netlist
       simulation from three random starts and all ones
       (runs/signoff_first.rst)
     - closed
   * - R3
     - Counted from the last point's displacement read, the bin latency is
       12 cycles at LANES = 16, 14 at 8 and 18 at 4, against the limit of
       12.
     - medium
     - The count starts when the feature SRAMs capture the address of the
       bin's last sample. One feature read per channel group gives 8 cycles
       at every LANES.
     - bin-latency assertion in every testbench run, and all
       eleven runs at LANES 4 and 8 (scripts/run_lanes.py)
     - closed
   * - R4
     - At LANES = 16 each lane bit is picked from 8 sources (32 at
       LANES = 4), with 1,024 select loads over 300 um on the E1 to E2 path.
     - medium
     - The sampler permutes the weights by parity instead of the data. The
       half and group select come before the read register, so E1 to E2 is
       wire only.
     - testbench run test=edges (all four parities), and the
       E1 to E2 paths in sign-off's slack check on the routed
       design
     - closed at routing
   * - R5
     - An 8 x 9 product and four-way sum in one cycle take about 660 ps of
       the 678 ps at SS before wires, and 64 such products could use most of
       the SLVT allowance.
     - high
     - Booth-recoded weights from the sampler, carry-save products at E3,
       one adder at E4, SLVT in synthesis only in roi_lane, a spare stage
       within the latency bound, SLVT counted on every run.
     - one-lane trial synthesis (runs/lane_trial.rst), routed
       timing at SS (runs/route_trial.rst), vt_share.py on every
       placed and routed run
     - closed at routing
   * - R6
     - Turned, the 2048x39 macros keep their 24 nm M4 pins under a full M4
       obstruction with no right-way M4 exit, so their 368 pins may have no
       access. Upright at 4:1 the die is about 684 x 171 um and 43%
       utilized.
     - high
     - A placed and routed trial of the turned column is the first
       floorplan run. If it fails, the macros stand upright, the die keeps
       4:1 and utilization is listed as a miss.
     - turned-macro trial (runs/turned_macro_trial.rst): no
       access on 368 of 368 pins, so the macros stand upright
     - closed, utilization open
   * - R7
     - Each SRAM clock edge costs 1.345 pJ, so 14 ungated SRAM clocks add
       about 56 mW and sign-off adds 39 mW of estimates. The grid would be
       sized for about 60% of sign-off's power.
     - medium
     - Every SRAM clock gated on its access enable, only the addressed half
       of a bank pair clocked, the grid sized from a placed power run at
       Liberty power plus the estimates.
     - sign-off's power and ir checks on the workload's activity:
       109.0 mW, 2.00% drop on VDD and 1.63% on VSS
       (runs/signoff_second.rst, an estimate resting on the macro
       figures)
     - closed
   * - R8
     - A 12 to 16 um channel between two macros is fed only if a VDD and a
       VSS strap both cross it, which an M9 pitch of 30 to 40 um misses for
       most channels.
     - medium
     - A strap pair in every SRAM channel, placed by querying the macro
       positions, and a grid check at the floorplan stage.
     - the flow's grid check at the floorplan stage, and
       sign-off's grid and ir checks on the final design (pass)
     - closed
   * - R9
     - An SRAM clock 60 ps early at SS is only about 32 ps early at FF,
       against an SRAM hold of 50 ps, and the clock gate in front of the
       SRAM makes it later.
     - medium
     - At least 45 ps early at FF (about 85 ps at SS), measured after the
       gate and reported for each SRAM after the tree.
     - scripts/sram_clock_check.py on the flow's per-SRAM report
       after the tree and after routing, in CI (50.0 to 65.5 ps
       ahead at FF after routing, runs/signoff_second.rst), and
       sign-off's hold check at FF
     - closed
   * - R10
     - An unclipped box at x 1800 to 2047 puts samples at macroblock
       columns 122 and 126, which wrap into the next row or read words from
       8,160 up that no field writes.
     - medium
     - Keyframe boxes clipped at load, current boxes clipped to the last
       1/16 pel, every coordinate clamped before its macroblock index.
     - testbench run test=edges, and the same cases in the
       reference model
     - closed
   * - R11
     - The block is reset at beat 1,000 of a feature map and the NPU is
       not. Counting from zero, the block takes part of the next map, and
       every later map is shifted.
     - medium
     - Every input realigns on tlast. An early tlast ends the unit, late
       beats are dropped up to tlast, and a short map is not loaded. The
       integration notes say that the NPU drops a cut ROI packet.
     - testbench runs test=framing and test=random_start
     - closed
   * - R12
     - roi_out's clock gate is closed while roi_tready is low, so a
       synchronous reset leaves roi_tvalid high through and after reset,
       and gated outputs stay unknown in a four-state simulation.
     - medium
     - Synthesis infers each register clock gate from the register's load
       condition, which includes its synchronous reset, so the gate opens
       during reset. The clock gate wrapper serves only the SRAMs, which
       have no reset, and ties its hold-open input low. Both clocks run
       during reset, and the minimum reset length counts two clk_cfg edges
       with the gates open.
     - testbench run test=reset_roi (reset with roi_tready low), which
       sign-off repeats on the synthesized and final netlists, and the
       four-state reset check (tb/xreset_tb.sv)
     - closed
   * - R13
     - A one-cycle clk_core event between two clk_cfg edges is never seen
       by a register file on clk_cfg, so half of the status events are lost,
       and timing analysis cannot show it.
     - low
     - Status and sticky errors kept in clk_core and read as levels, ERROR
       clears edge-detected in clk_core.
     - testbench run test=errors (events in both clk_core
       phases of clk_cfg)
     - closed
   * - R14
     - Chains stitched by location mix clk_cfg and clk_core registers, and
       in shift mode the two clock ports might not carry the same clock.
     - low
     - Both clock ports carry the 100 MHz shift clock, and a lockup latch
       sits at each change of clock along a chain.
     - scripts/check_chains on the routed design (10 lockup
       latches), the scan shift simulation of every chain of the
       final netlist (make scan-shift), and sign-off's shift-mode
       hold at SS, TT and FF (runs/signoff_second.rst)
     - closed
   * - R15
     - With the track table at the bottom of the east column, box_prop
       and the scheduler sit between stores 550 um apart. Placed at SS the
       netlist of 7bc6639 missed by 37.9 ps with -596 ps of TNS.
     - medium
     - The track table moves to the south band between the motion column
       and the feature row, with the det\_ pins below it. Same netlist:
       -14.6 ps and -49 ps.
     - placed runs P2 and P3 (runs/place_first.rst), and every later
       placed run
     - closed
   * - R16
     - A keyframe's map ends early. The map count stays at one, every
       later keyframe adds one and its complete map takes one off, so the
       count never reaches zero and no pass runs until a reset.
     - high
     - A short map takes one off the count like a complete one, and a flag
       that only a complete map sets is needed for a pass.
     - testbench run test=framing (a short map, then the next keyframe's
       complete map starts passes again). It failed on the frozen RTL
       (maps pending stuck at one) and passes with the fix
     - closed
   * - R17
     - The block alone is reset while the NPU still works on an earlier
       keyframe. The old map and list arrive after the next keyframe field
       and are loaded for it, so a whole epoch pools old boxes and
       features with new displacements.
     - medium
     - The NPU must cancel inferences requested before a reset of the
       block and drop their loads (doc/integration.rst, NPU and decoder).
       The block cannot tell the loads apart.
     - an integration rule; no test inside the block can show it
     - closed by rule
   * - R18
     - A pass stalled by roi_tready holds a keyframe field. The NPU's map
       waits too, and when the pass ends both are taken on one edge. The
       map meets a count of zero and is dropped, and the keyframe then
       waits for ever. An NPU that drains roi\_ only after its map stops
       both sides.
     - medium
     - After a pass a waiting field's first beat is taken and counted
       before any map or list beat (L2 gives the edges). The NPU must drain
       ROI output independently of its sends (doc/integration.rst).
     - testbench run test=reset_roi (field, map and list held by a
       stalled pass). It failed on the frozen RTL (map and list dropped,
       errors 4 and 6) and passes with the fix
     - closed
   * - R19
     - The two clock ports have no skew limit. A clk_cfg 40 ps late at the
       pins breaks hold on crossings closed at zero margin, and neither
       block sign-off nor the SoC's Liberty view shows it.
     - medium
     - An integration limit of 10 ps either way between the clock pins
       (doc/integration.rst, Clocks), within the crossing paths' slack.
       The crossings are to be closed with the skew in the constraints,
       for which the configuration fields need a clk_core register at the
       scheduler or clk_cfg a tree balanced to the crossing registers.
     - timing of the crossings on the layout of ae1f12a with
       sign-off's parasitics (setup 10.2 ps at SS, hold 18.8 ps at SS
       in the worse direction), a trial with 20 ps of inter-clock
       uncertainty, which missed setup at SS by 74.8 ps, and R21
     - closed by R21
   * - R20
     - The plan does not say whether a feature position sits at pel 32n or
       at the centre of its cell, half a position apart. RTL and model
       could agree on the convention that the NPU's network was not
       trained with.
     - medium
     - Position n is the centre of its cell, at pel 32n + 16, stated in
       the interface description of the feature map with the ROI align
       formula. The NPU's network must use the same offset, which the SoC
       team must confirm. Release 1.2.1 adds FEATURE_ORIGIN, so that the
       NPU's software picks either convention (E1 to E10).
     - tests/test_model.py (pel 16, 32 and 48 sample positions 0, 0.5
       and 1), and every testbench run, which compares the RTL's samples
       with the model's
     - closed, NPU convention to be confirmed at integration

   * - R21
     - The constraints timed the two clock pins as aligned, and the
       integration limit of 10 ps was taken from the crossing paths'
       slack, the wrong way round. A settings path with a compare
       (INTERVAL into the request counter) was the worst setup path at
       SS in S5.
     - high
     - The SoC's allowed pin skew is derived in the specification
       (Pin skew, 20 ps either way) and both modes' constraints add it
       to the uncertainty of every crossing. Settings are taken by plain
       clk_core registers and status by plain clk_cfg registers, so no
       settings or status crossing carries logic (this closes R19).
     - constraints/func.sdc and constraints/shift.sdc; sign-off run S6
       (slack and crossings); bench, coverage, mutants and both
       equivalence checks on the changed RTL
     - closed
   * - R22
     - The flow's routed figures were up to 8 ps off sign-off's (setup
       +1.9 against +10.2 ps at SS, hold +9.5 against +3.8 ps at FF in
       S5). The routed repair kept port budgets against references
       chosen at the clock tree, read its own extraction, and the final
       report read a different extraction once for both corners.
     - high
     - The routed repair reads its extraction for each corner and reads
       the constraints again on it. The final layout is extracted on
       sign-off's engine and timed by the open timer in a session for
       each corner and mode, and scripts/flow_vs_signoff.py compares the
       figures with sign-off's. Hold in shift mode is not compared,
       because the open timer passes no clock through a clock gate whose
       test enable is held high.
     - make final (final_timing.txt) and make correlation after run S6
     - closed
   * - R23
     - Input port registers on free branches of the tree came out 54 to
       64 ps early at SS and 46 to 56 ps late at FF against the gated
       majority, whose RVT clock gates scale more from FF to SS. The hold
       buffers that FF needed then took SS setup down to +3.6 ps.
     - medium
     - LVT clock gates, inferred and instantiated, so that gated and free
       branches scale alike. The flow's SS setup went from +3.6 to
       +7.8 ps on otherwise equal inputs.
     - flow runs before and after (runs/signoff_sixth.rst)
     - closed, class still the worst at SS
   * - R24
     - The clk_cfg delay chain in RVT met clk_core at FF and came out
       91 ps late at SS after routing (S5 mean arrivals 591.5 against
       500.5 ps), which loaded every crossing and the scan lockups.
     - medium
     - The chain uses LVT buffers like the clk_core tree. In S6 clk_cfg
       is 48.5 ps late at SS and 9.8 ps at FF, which the register
       crossings carry (setup +128.9 ps, hold +14.8 ps).
     - run S6 (clock arrivals, crossing slack)
     - closed, 48.5 ps left at SS
   * - R25
     - The buffer removal ahead of global placement took the synthesized
       scan_out buffers, so scan_out[0] had no port buffer (S4, S5).
     - medium
     - The scan_out buffers are fixed from the floorplan on, the stitch
       puts each chain end through its own, and the synthesized netlist
       is checked for a driver of its own on every output port.
     - make port-drivers, the stitch's own stop, sign-off run S6
       (electrical)
     - closed
   * - R26
     - Chains that ended on clk_cfg flops made their scan_out path a
       crossing, 47 ps short of setup under the pin skew.
     - medium
     - Each chain starts and ends on clk_core flops.
     - make chains-check, route-checks, scan-shift; sign-off run S6
     - closed
   * - R27
     - Port buffers left tens of microns inside the core put a wire
       between pin and buffer that a timing model lumps into the pin's
       capacitance (mv\_ setup of the models 2 to 4 ps off the block).
     - low
     - Port buffers are moved next to their pins after the first global
       placement.
     - make views-compare (52 figures within 1 ps or 1%)
     - closed
   * - R28
     - Repair in the floorplan, after placement and on routed wires used
       the fractional-drive cells that the barred list names (3,868 in
       the layout of S5).
     - low
     - Each of those stages bars the list itself.
     - cell count of the final layout of run S6 (none outside fillers)
     - closed
   * - R29
     - Hold on shift paths into lane registers (SI pins) and on mv\_ port
       paths is the worst at FF, and the flow's repair margin of 10 ps
       reads about 1.5 ps lower on sign-off's extraction.
     - low
     - Left as it is. The margin is the flow's, and the difference is
       the extraction engine's.
     - run S6 and the correlation table of runs/signoff_sixth.rst
     - listed
   * - R30
     - Feature macros were clocked on every read, though 81.3% of the
       workload's reads repeat the bank's previous address (14.4 mW of
       Liberty power in release 1.0).
     - medium
     - A repeated read leaves the macro's clock closed and uses the word
       it holds, unless the macro was written or reset since.
     - bench case reload, make read-clocks, make power-report on flow run
       F5 and on the whole run of release 1.1
     - closed
   * - R31
     - Register clock gates of seven registers loaded the full-rate tree
       like 7,000 registers and each took a tree buffer behind it (clock
       tree and gates 18.0 mW in release 1.0).
     - medium
     - Synthesis infers ICGx2 gates of up to 16 registers, which drive
       their registers directly.
     - flow runs B1, B2 and F6, make power-report, whole run of release 1.1
     - closed
   * - R32
     - Two mutants that only change power (a feature macro's gate held
       open, the written flag set in every cycle) survive every bench
       run, since no output differs.
     - low
     - make read-clocks counts the macros' clock edges against the reads
       that need an access and fails on both.
     - make read-clocks and its unit test
     - closed
   * - R33
     - The lanes' 3,952 registers draw most of the 11.7 mW of register
       clock pin power, and their gates block only 19% of clock edges on
       the workload.
     - low
     - Left as it is. The lane input is valid in 87.4% of the workload's
       cycles, so the edges are needed.
     - make power-report on run S8 (runs/power_recovery.rst)
     - listed
   * - R34
     - Repair buffers (3.5 mW, 4,524 cells) and hold buffers (0.8 mW,
       6,644 cells) in release 1.1.
     - low
     - Left as they are. Repair buffers follow the placement draw (6,229
       in flow run F5), and hold buffers draw under 1% of the power.
     - make power-report on runs F5 and S8
     - listed
   * - R35
     - Threshold voltage by slack as a power measure.
     - low
     - Not run. The standard cells leak 0.03 mW of the 1.83 mW at TT,
       sign-off's power corner, and the SRAMs the rest.
     - make power-report on run S8
     - listed
   * - R36
     - With the spares in place, one motion bank's SRAM gate climbed from
       a net 45.5 ps ahead of its launching registers at FF to one 124 ps
       ahead (165 ps after repair), and the bank's address and gate enable
       missed setup at SS by 10.2 ps (flow run SP1).
     - high
     - A climb that passes the 50 ps target by more than 60 ps takes the
       visited net within 20 ps short of it, and the launching registers
       are clocked later (SRAM_EARLY_SPAN, SRAM_EARLY_CLOSE).
     - flow runs SP2 and SP6 (+8.7 ps, every SRAM 52.8 to 90.9 ps ahead at
       FF), whole run of release 1.2
     - closed
   * - R37
     - Spare flops taken off the clock for the tree and hung on the
       nearest leaf after it: a spare flop's clock pin reached 69.1 ps of
       slew at TT (limit 60) and the port registers stood 39.5 ps from
       the mean arrival (limit 33.9) (flow run SP3).
     - medium
     - The spare flops join the clock root before the tree, and the tree
       builder gives them leaves like any register.
     - sign-off's clocks check on SP3 (failed) and SP2 (passed), whole run
       of release 1.2
     - closed
   * - R38
     - Setup at SS moves by several ps between layouts that differ only
       in where the spares are legalized and how their flops are clocked:
       +8.7 (SP2), +9.4 (SP3), +5.4 (SP4) and +4.2 ps (SP5), against
       +10.4 ps in release 1.1. The worst paths are ports into registers
       that the tree clocks 40 to 70 ps before the mean arrival, whose
       hold buffers at FF cost setup at SS.
     - medium
     - Release 1.2 takes SP2's scheme, the only one that met every target
       (+8.7 ps setup at SS, +8.8 ps hold at FF). The +5 ps margin rests
       on one draw of the tree, and the hold margin at FF is 0.8 ps above
       its +8 ps bar.
     - flow runs SP1 to SP6, whole run of release 1.2
     - listed
   * - R39
     - A group planted in the 2 um rows between the first two bank pairs
       of the feature row, where the gap is full, is spread over 22 um by
       legalization, so a 10 um bar on a spare's distance from its place
       failed on a correct layout.
     - low
     - The bar is 25 um (SPARE_LEGAL_DISTANCE). The other 93 groups lie
       within 5 um of their places.
     - make spares-check on SP2 and the release layout
     - closed
   * - R40
     - A repair that resized a spare, drove a spare input from logic,
       loaded a spare output or took a tie net, or a lane region left
       without its group, would go unseen, since no sign-off check knows
       the plan.
     - medium
     - make spares-check plans the groups from the layout on its own and
       checks each of these on every placed and final layout, in CI.
     - tests/test_check_spares.py (sixteen cases, each bad input derived
       from a good layout)
     - closed
   * - R41
     - The spare flops are ungated, so a new register that must hold its
       value needs an AO22 from the same group as its enable, and a change
       that needs a clock gate cannot be made in metal.
     - low
     - Said where a change is asked for.
     - doc/integration.rst (Metal-only changes)
     - listed
   * - E1
     - Routing the patched layout again moves wires of nets that the
       change does not touch, so release 1.2's timing, hold margin and
       crossings no longer stand for them.
     - high
     - Only the changed nets are routed, in a scratch session read from
       the DEF with every other net held as special wiring, and are
       spliced into the patched DEF. The untouched nets are compared with
       1.2's, and both corners are timed on sign-off's parasitics.
     - the [frozen] check of the change's sign-off with every layer above
       M4 kept, scripts/compare_layers.py (make eco-checks), hold at FF of
       at least +8 ps in the change's sign-off (runs/feature_origin.rst)
     - closed
   * - E2
     - A select between 128 and 0 in the sampler's offsets, made as a 2:1
       mux on bits 14:7 of both axes, takes 16 AO22 muxes and a select of
       16 loads. Each group holds one AO22, so the groups near the sampler
       cannot take it.
     - high
     - In the netlist the 128 enters each axis at one net, the borrow out
       of bit 7, so an AND2 and an XNOR2 per axis do it, 4 gates in all.
       Every gate of the change is assigned to a named group and its
       detour is timed before the patch.
     - the ECO record's table of gates by group, detour and slack
       (runs/feature_origin.rst), and the ECO's sign-off
     - closed
   * - E3
     - The new bit crosses from clk_cfg to clk_core with logic on the
       crossing, and a hold miss there cannot be mended in metal, since a
       hold buffer is a new cell.
     - medium
     - Three flops: the clk_cfg bit, a plain clk_core copy, and a
       pass-gated register with its reset, which the sampler reads. The
       crossing pair is taken from groups far enough apart that the wire
       between them adds hold delay.
     - sign-off's crossings and hold at FF on the ECO layout, and the
       record's report of the crossing at every corner
       (runs/feature_origin.rst)
     - closed
   * - E4
     - make spares-check fails on the patched layout, because every spare
       taken now has driven inputs and a loaded output, and a blanket
       exemption would hide a repair that took a spare.
     - medium
     - The patch writes the list of spares that it takes.
       scripts/check_spares.py --used exempts exactly those, fails on any
       other change to a spare and reports the spares left in each unit.
     - make eco-checks, and tests/test_check_spares.py (a used spare left
       off the list, an unlisted spare driven)
     - closed
   * - E5
     - The first plain clk_core copy, in r4c02, sits on a clk_core leaf
       that reaches it 59 ps after clk_cfg reaches the clk_cfg flop at FF,
       and the crossing's hold at FF was -17.07 ps (run EC2).
     - high
     - The copy is taken from r3c03, whose leaf is 20 ps earlier, 140 um
       from the clk_cfg flop, with that group's spare buffer ahead of its
       D input: +34.54 ps at FF.
     - runs EC2 to EC4, and hold at FF and crossings in the change's
       sign-off (runs/feature_origin.rst)
     - closed
   * - E6
     - A net of 1.2 that gains a load is routed again whole, so the layers
       of its old wiring change too. pass_active's true value is wired up
       to M7 in 1.2 and _017553_ up to M6, which made 13 masks (run EC1).
     - medium
     - The sources are taken from nets wired on M4 and below
       (pass_active through a spare inverter from its flop's inverted
       output, bit 9 of ID through an inverter and an AO21), and the
       change is routed on M2 to M4: 7 masks.
     - make eco-checks (the changed masks must be exactly M1 to M4 and V1
       to V3), the [frozen] layers V4 to M9 in the change's sign-off
     - closed
   * - E7
     - The equivalence check of the patched netlist against the patched
       RTL had not ended after 21 minutes with the spare flops under
       their spare names.
     - low
     - The patch writes the register that each spare flop holds, and the
       check's copy of the netlist takes those names: 11 s.
     - make eco-equiv in CI, tests/test_rename_instances.py
     - closed
   * - E8
     - Two hand mutants of the new logic survive the bench: the reset of
       feature_origin_active removed, or set to 1.
     - low
     - None. No port can see them: outside a pass the register loads from
       the copy on every edge, pass_active is reset itself, and no pass
       starts within a cycle of reset. The reset stays, as the plan asks.
     - the patched copy's bench (runs/feature_origin.rst, Checks)
     - listed
   * - E9
     - The three new flops are spares outside the scan chains, so the
       faults of the new logic lose scan access.
     - low
     - A chain change in metal would reorder every later flop of the
       chain in every pattern, so the loss is counted instead: at most 140
       stuck-at faults, 0.034% of the layout's.
     - runs/feature_origin.rst (Scan)
     - listed
   * - E10
     - Nine of 1.2's bench runs read ID, or bit 5 of INTRA_THRESHOLD, and
       expect version 1 and 0, so they fail on the patched RTL.
     - low
     - The model at version 2 writes eco_* copies of those nine runs with
       the new cases at their ends, which the patched copy's bench runs.
       1.2's cases stay as they were.
     - make eco-bench and make cases-check in CI
     - closed
   * - C1
     - With the output buffer at the motion column's east end, pins east,
       and the track table 6 um east of it, pins west, about 520 buffer
       pins and 267 table pins face each other across 2 um of rows, and
       both fail the 12 um pin channel.
     - high
     - The output buffer's pins face west into the band under the motion
       banks, and the track table stands 14 um east of the column with its
       pins in that channel.
     - floorplan check pin_channels (14 of 14 at 12 um or more) on every
       compact placement and final DEF, global route overflow of CT1 to CT6
       (runs/compact_outline.rst)
     - closed
   * - C2
     - The specified block's slices need 11 rows a bit in a 10.4 um lane,
       a 56 um band that the outline does not give.
     - high
     - Slice columns come from settings. The derivative uses five columns
       regrouped so that none holds more than 8 registers a bit, packed
       clear of the taps (C6). Each lane region is at most 60% dense by
       the measured lane area.
     - the slice script through global placement (CT1), the slice check on
       the routed DEF (3,952 registers in place and fixed, make
       route-checks OUTLINE=compact), the lane densities in
       runs/compact_outline.rst
     - closed
   * - C3
     - As the same level, the derivative falls under the 4:1 rows
       kingklip_roi:goals:die_area_um2 and floorplan_check.utilization,
       under which nothing fails for it, and the floorplan check fails its
       outline with no row.
     - high
     - The derivative's configuration is signoff/kingklip_roi_compact.toml
       under the name kingklip_roi_compact, which no 4:1 row covers (a row
       for kingklip_roi covers its variants ``kingklip_roi-*``). The floorplan
       check keeps 4:1 and 62% and reads a derivative's rows as
       floorplan_check.compact.ITEM with --outline compact; the outline
       miss is the row floorplan_check.compact.outline.
     - sign-off runs S11 and S12 of the derivative and the floorplan check on both
       final DEFs (make route-checks for each outline), tests of the
       check's rows by outline
     - closed
   * - C4
     - A 40 um band with a 20 um strip gives a core of 74,000 to 75,200 um2,
       not 77,500, and the project counts taps, so the outline arithmetic
       did not close and the die margin was not stated.
     - medium
     - The outline is derived from the measured unit areas of 1.2.1
       (doc/specification.rst, Compact derivative): core 338.202 x
       227.61 um, die 340.902 x 230.31 um, 78,513 um2, 2,187 um2 under the
       goal. Utilization stays at 62% or more down to 8,874 um2 of routed
       cells.
     - floorplan check utilization and the die area on the first placed
       trial (61.8% placed, 63.1% routed in CT1), sign-off's die_area_um2
       in S11
     - closed
   * - C5
     - With the layout scripts common to both outlines, a CI that routes
       one outline leaves the other unchecked, and routed one after the
       other CI takes about 45 to 50 minutes.
     - medium
     - make check runs the derivative's steps (patched RTL and its
       synthesis, placement, early sign-off, project checks, routing with
       the router's checks and the floorplan check) beside the specified
       block's, in build/compact with 4 threads of its own, and prints
       both final DEF hashes and its wall time.
     - .ci/run on a clean clone (runs/README.rst)
     - closed
   * - C6
     - A 2.09 um stage column cannot hold both a 0.108 um tap and a slice
       register, so pushed registers left their columns and their fences
       and detailed placement failed its region check on 40 of them.
     - medium
     - The derivative's columns are packed side by side clear of the taps
       in every row of the band (LANE_COLUMN_PACKING), and a register
       pushed out of its column goes to the next row of its bit.
     - the slice script through detailed placement, the slice check on
       the routed DEF
     - closed
   * - C7
     - Upright, the north banks' clock, enable and address pins sit at
       their top edge, so the clock gates of banks 2 and 3 sat at the north
       edge and the write port's gate enables crossed the band and the
       whole bank: -42.6 ps at SS (run CT3).
     - high
     - The north pairs are flipped about the x axis (R180 and MX), so that
       every bank's control pins face the lane band.
     - routed timing at SS of CT4 to CT6, and S11
     - closed
   * - C8
     - The clk_core root enters on the west edge beside motion banks 0 and
       1, whose clock pins are at the top of the column. In CT2 their gates
       found no tree net between 24 and 130 ps ahead at FF, and 220 ps of
       advance at SS left their enables from box_prop 24 ps short. Taking a
       net 30 ps short instead (CT3) hung them 200 um from a level-3 buffer,
       which then put 97 ps of skew into a lane path (-24.8 ps).
     - medium
     - None in the scripts. In CT4 to CT9 the tree gave every gate a net
       59 to 95 ps ahead at FF. In CT10 motion bank 0's gate hung 151 ps
       ahead again, and the routed repair and ECO stage met its enable
       path. The climb can still jump on another tree.
     - the SRAM clock check after the tree and after routing (make
       route-checks), routed timing at SS
     - listed
   * - C9
     - A spare group planned on a 2 um row piece between two bank pairs was
       spread up to 28 um from its place by legalization (CT1).
     - low
     - Row pieces shorter than 8 um take no group (SPARE_SHORTEST_ROW).
       At 10 um the 9.9 um pieces of the north pair channels lost theirs,
       and a hold buffer there stood 110 um from a group (CT5).
     - make spares-check and route-checks OUTLINE=compact,
       tests/test_check_spares.py
     - closed
   * - C10
     - Routing took 9.6 ps off the track table's SRAM clock advance at FF,
       42.6 ps against 45 (CT4), twice the 5 ps that the specified block's
       target leaves.
     - medium
     - The derivative's tree aims at 60 ps at FF.
     - the SRAM clock check after routing in make route-checks
     - closed
   * - C11
     - The first routed layout had +4.12 ps of setup at SS on a port path
       (feat_tvalid into the feature store) that had taken four hold
       buffers, against the 5 ps margin (CT1).
     - medium
     - A scripted stage repairs the routed database once more with a
       12 ps setup aim (flow/route_eco.tcl) before fill.
     - routed timing at SS in make final OUTLINE=compact, S11
     - closed
   * - C13
     - The compact core draws about the same power on half the area, and
       release 1.2's grid dropped 5.47% on VDD and 4.88% on VSS at sign-off
       (S11), against 3%, at the tops of the south pair channels under the
       lane band. The strap pitch had not been taken again from a placed
       power run.
     - high
     - The derivative's M5 straps are at 2.7 um, its M8 straps at 5.4 um
       and 1 um wide, its M9 straps at 21.6 um, and every channel up to
       16 um gets a strap pair of its own: 2.15% and 1.96% (CT10).
     - sign-off's ir check in S12, and its power and ir checks alone on CT9
       and CT10
     - closed
   * - C12
     - Sign-off counts its lock item on the limits file only for a
       configuration named like a locked limits file, so the derivative's
       lock check counts two items (files and pending rows), not three.
       A name that the 4:1 rows cannot cover can be neither kingklip_roi nor
       one of its variants.
     - low
     - None. The configuration includes the locked
       signoff/kingklip_roi.limits.toml all the same, and the specified
       block's runs keep their three items.
     - the lock check in S11 and in the specified block's runs
     - listed
   * - E11
     - The equivalence check of the metal-only change had never been seen
       to fail on a wrong patch. A whole-netlist probe had not ended after
       17 minutes.
     - medium
     - make eco-equiv-fault synthesizes cfg_regs of the patched copy with
       and without a deliberate fault (the FEATURE_ORIGIN read-back bit
       inverted) and passes only if the check proves the right unit and
       refutes the wrong one. Each side takes under a second, and a fault
       that changes nothing fails the rule.
     - make eco-equiv-fault in CI
     - closed
   * - E12
     - The eco_* cases had not run in the four-state simulator, with the
       clock-reading runs, or at LANES 4 and 8.
     - low
     - make eco-four-state (12 of 12), eco-read-clocks (2 of 2) and
       eco-lanes (24 of 24) run them. Each fails on 1.2's unpatched RTL.
     - the three rules in CI
     - closed
   * - E13
     - Hold at SS and TT on 1.2's worst hold path (into
       u_cfg_regs.fields_cfg[0]) moved by 0.42 and 0.30 ps in 1.2.1, which
       does not touch the path.
     - low
     - Traced. The data path and launch clock are unchanged within
       0.03 ps. The capture clock is 0.44 ps later at SS because the net
       clk_cfg_delay_08075, from the clk_cfg delay chain to the root buffer
       at (19.9, 144.5) um, gained 0.142 fF. The nets rerouted to spare
       group r4c00 run on M4 under its M6 jog at y 153.4 um, with 0.122 fF
       of coupling below the extraction's 0.1 fF threshold for each pair,
       so the SPEF carries it as ground capacitance. No fix is needed, since
       hold stays at +16.7 ps.
     - re-extraction of both layouts at a 0.001 fF coupling threshold and
       the path timed in both (scripts kept outside the repository)
     - closed
   * - E14
     - Three mutants survive sign-off's mutant run: clock_gate.sv:15,
       box_prop.sv:146 and feature_store.sv:181.
     - low
     - None can be seen at the ports. Each mutated copy ran all twelve runs
       with every output port traced on every clk_core edge, and each
       trace equals the original's (100,783 output changes in the
       workload). clock_gate.sv:15 (enable stuck at 1) adds SRAM clock
       edges while ce_in is low, which the model ignores. feature_store.sv:181
       re-reads an unchanged word. Both are caught by make read-clocks
       (all twelve runs fail the clock monitor). box_prop.sv:146 loads the
       identity on every edge, but it is read only at result_move, after a
       capture that holds it, and differs only after a reset during a
       track word, which returns to idle.
     - sign-off's mutant run, make read-clocks, the port traces
     - listed
   * - E15
     - Six scripts read DEF with readers of their own.
     - low
     - scripts/def_reader.py reads DEF for check_spares, check_chains,
       compare_layers, spare_picture, splice_nets and eco/patch.py, with
       their outputs on 1.2's and 1.2.1's DEFs unchanged. floorplan_check,
       check_slices and vt_share still read COMPONENTS on their own.
     - tests/test_def_reader.py and the scripts' own tests
     - closed
   * - G1
     - The SRAM clock advance was traded against read paths of about
       100 ps, but that is E1 to E2, which the macro clock does not touch.
       Input hold keeps the advance at 45 ps or more at FF, so at the
       60 ps aim a macro gives its inputs about 28 ps at SS, and the
       feature writes into banks 2 and 3 (+8.1 ps at global route at
       678 ps) come to -44.9 ps at 625 ps.
     - high
     - Each macro has a window from its input hold at FF to the advance at
       which its inputs still meet setup at SS, and its read path (E0 to
       E1) must meet setup inside it. Each gate stands beside its macro on
       a branch of its own (SRAM_BRANCH_SPAN). The feature writes take a
       register beside the north pairs, and the load-complete event passes
       through the same register.
     - the arrival of each macro against its window after the tree and
       after routing (make route-checks, scripts/sram_clock_check.py
       --windows), the bench case fast_map_to_pass, whose map's last beat
       comes on the edge of the field's last beat (the latest point at
       which the interface guarantees a pass), the feature store's unit
       bench with passes from the first cycle allowed (G9), and the routed
       setup of the write group
       (make groups-route, scripts/slack_groups.py)
     - closed
   * - G2
     - CT10's worst global-route slack was -6.67 ps while every named
       class stood at +5.63 ps or better, so the worst path lay in a class
       that the gap list did not name, near -60 ps at 625 ps. The port
       paths lose the whole 53 ps (AXI4-Lite 106 ps), and CT1's
       feat_tvalid path at +4.12 ps comes to -48.9 ps.
     - medium
     - The classes are taken again from the reports by endpoint group,
       ports and lane stages included. The first trial at 625 ps, with no
       change, reports every group, and each class gets its lever before
       the next run.
     - the first trial's record with slack by endpoint group at placement,
       global route and after routing (runs/compact_fast.rst, FT1, make
       groups-place groups-grt groups-route)
     - closed
   * - G3
     - The 39.0 mW of SRAM estimates and 1.8 mW of SRAM leakage do not
       scale with the clock. Scaling the whole 98.0 mW gave 106.3 mW,
       which would pass a grade that spends more energy a cycle than the
       1.475 GHz goal allows.
     - medium
     - Only the clock-dependent 57.2 mW scales, to 62.0 mW, so the goal is
       at most 102.8 mW (doc/specification.rst, 1.6 GHz grade). The drop
       is estimated at about 2.35%.
     - sign-off's power on the workload against 102.8 mW, and the
       breakdown by group in the grade's record (runs/compact_fast.rst)
     - closed
   * - G4
     - A limits file locked under the compact or the grade's name must have
       a copy in the project, so a clean clone of compact 1.0 (d0c5176) or
       of 1.2.1 would fail its own lock check, although both passed.
     - medium
     - The lock is not changed. The grade's configuration includes the
       locked limits under its own name, and its lock check counts two
       items, for the reason of C12.
     - the grade's release run, and ``signoff lock`` on the project
     - closed
   * - G5
     - The rst_n bound of one clk_core period stayed at 678 ps. At 625 ps a
       650 ps rst_n route passes, and a fall just after an edge reaches the
       first synchronizer stage one edge late, past the six-edge reset
       latency. The functional-mode scan ports kept 339 ps as half a
       period.
     - low
     - Both follow CLK_CORE_PERIOD in the constraints, 625 ps and 312.5 ps
       in the grade.
     - the constraints as sign-off reads them in the grade's run (the mode
       vars CLK_CORE_PERIOD), and the rst_n path's slack against its 625 ps
       bound at SS
     - closed
   * - G6
     - After the tree's repair and detailed placement the reference
       registers that the constraints chose when the tree was built stood 30
       to 40 ps from the mean clock arrival, so the repair on global routes
       read the input port paths 35 ps worse and the output paths better
       than sign-off (FT1, FT2a).
     - medium
     - The constraints are read again before global routing
       (flow/global_route_pre.tcl), as the routed repair already did.
     - setup by endpoint group at global route and after routing in FT2c
       to FT6 (runs/compact_fast.rst)
     - closed
   * - G7
     - Input port paths carried four to six hold buffers (up to 200 ps at
       SS) and still kept 33 to 43 ps of hold at FF at sign-off, because
       each stage's repair padded them against its own view of the port
       budgets. After FT3 they were the only failing class (-2.19 ps).
     - high
     - Hold buffers that setup pays for are taken out before global
       routing where hold keeps 13 ps without them, and the grade's repairs
       take no RVT buffer, so that hold buffers are LVT (1.74 ps at SS for
       each ps of hold at FF against 1.90).
     - routed setup of the port groups in FT4 and FT5 (+0.62 to +11.10 ps)
       and hold at FF in the grade's sign-off
     - closed
   * - G8
     - Near the motion column no tree net within 40 um of a gate is early
       enough, so the branches of the motion banks' gates start on level 2
       to 5 nets up to 212 um away (FT5, FT6; 120.9 um in FT8). The gate
       stands beside its macro, and the advance is held to its window
       (58.3 to 79.5 ps at FF routed in FT8), but a long wire into the gate
       can move with the tree. Compact-fast 1.0.1 keeps FT8's tree.
     - low
     - None further. Each macro's arrival is checked against its window
       after the tree and after routing.
     - make route-checks (scripts/sram_clock_check.py --windows)
     - listed
   * - G9
     - A pass's first feature read comes at least 54 edges after its start
       and 58 edges after a map's last write, so no bench case can see the
       map's end come one or two edges early against its last write; the
       bench also cannot drive the first cycle that the rules allow after a
       map's last beat, because the field end that starts a pass is not
       visible at the ports. A copy whose last write is 64 cycles late fails
       fast_map_to_pass, and copies 1 or 2 cycles late or early pass every
       case.
     - medium
     - None in the RTL. The ordering rests on that distance, as in 1.2.1.
       A unit bench of the feature store drives the count, the field end
       and the reads at its own ports. It starts a pass on the edge that
       counts the map (feat_tlast + 2, the first that the rules allow) and
       on the four edges after it, and reads from the second edge after
       the start (feat_tlast + 4, the first edge after the last write). It
       checks every read against the words written and the count on
       feat_tlast + 2. Copies whose last write is 1 or 2 edges late fail
       on the read of the last position at feat_tlast + 4, and copies whose
       map end is 1 or 2 edges early fail on the count, which comes at
       feat_tlast + 1 or on the feat_tlast edge itself (doc/specification.rst,
       1.6 GHz grade, RTL changes).
     - make fast-feature-store (fast/feature_store_tb.sv) and make
       fast-feature-store-faults, which each faulty copy must fail
       (tests/cases/feature_store_write_late_1.patch, write_late_2,
       map_end_early_1 and map_end_early_2)
     - closed
   * - G10
     - The spares reach 1.8% of the grade's cell area on a 24 um grid
       (93 groups). A 22 um grid gave 2.0% (102 groups) but moved the mv\_
       intake registers, whose setup at SS fell from +15.0 to +3.4 ps. More
       cells in each group on the 24 um grid met the setup and hold bars
       (a second scan flop, FT9c: 2.14%, +14.89 and +11.23 ps; two more
       NAND2 and NOR2, FT9d: 2.06%, +6.77 and +9.45 ps), but each moved the
       placement enough to grow the clock tree, and power came out at
       102.90 and 103.72 mW, over the 102.8 mW goal (G13).
     - low
     - The 24 um grid and the groups of 1.0 are kept, since the setup
       margin and the power goal are release bars.
     - make checks and route-checks (scripts/check_spares.py), FT6, FT7,
       FT9c and FT9d with sign-off's power check (runs/compact_fast_1_0_1.rst)
     - listed
   * - G11
     - Four mutants of the grade's bench run survive. In the first set, 9
       holds the clock gate of feature bank 0, half 0 open
       (clock_gate.sv:15). In the control set, 94 loads box_prop's track
       word on every edge (box_prop.sv:146), 97 inverts the reset term of
       output_stale in feature bank 3, half 0 (feature_store.sv:225), and
       104 inverts the reset value of propagate_request (motion_acc.sv:309).
     - low
     - None in the RTL, because none of them shows at the ports. Each is
       made again as a patch on the grade's copy, and in all twelve runs its
       trace of every output port on every clk_core edge equals the
       original's (128,473 output changes in the workload). A copy with the
       feature origin fault differs in 10 of the 12 runs. Mutant 9 clocks
       its macro on every edge, and the macro ignores an edge with ce_in
       low. Mutant 97 turns every repeated read of its macro into an access
       that returns the held word again. make read-clocks fails on that
       macro alone for both, in each of the eleven runs that read features.
       Mutant 104 gives one false sample valid as reset ends, which box_prop
       clears at the start of every track, and a monitor bound into box_prop
       catches it in every run (specification, 1.6 GHz grade, RTL changes).
       Mutant 94 makes keyframe and identity follow the track table's read
       register, which only box_prop reads and which changes only when the
       word that box_prop waits for arrives. Sign-off cannot count these
       monitors, because its design check refuses a bench that binds into
       or reads inside a unit, and its mutant runs simulate the flattened
       design. The mutants check stays at 29 of 30 and 17 of 20.
     - make fast-port-traces (the four copies equal the original in 12 of
       12 runs), make fast-read-clocks (9 and 97 fail in 11 of 11 runs, the
       grade's copy passes), make fast-bench-fault (104), make fast-bench
       (mutants)
     - listed
   * - G12
     - The grade's timing models missed the block on two of 52 figures: the
       scan ports' setup in func mode was 1.85 ps apart at SS and 2.19 ps
       at FF, against 1 ps or 1%. Each scan_in pin drove a 37 to 90 um
       wire to the first of its hold buffers (scan_in[11]: 8.51 fF,
       1.15 kOhm). The model lumps that wire into the pin's capacitance
       (9.03 fF), and the driving cell takes 2.42 ps (SS) and 2.44 ps (FF)
       longer into it than into the resistive net. The arc read at the
       pin's slew is 0.57 and 0.25 ps the other way.
     - low
     - A dont_touch buffer beside each scan_in pin, with its port net
       dont_touch, put in before global routing after the tree
       (SCAN_IN_BUFFER, flow/global_route_pre.tcl). The scan group
       compares within 0.14 ps (SS) and 0.08 ps (FF). The model writer is
       unchanged, so the other products' views stay as they are.
     - make views-compare OUTLINE=fast, run last by make
       signoff-compact-fast (52 of 52 in FT9a to FT9c, FT11 and S14)
     - closed
   * - G13
     - The grade's power rests on the clock tree, whose size follows the
       placement: 1,538 to 1,969 tree buffers for the same 11,695 sinks in
       the trials, 17.2 to 19.3 mW, and every trial that changed the
       placement came out 1.3 to 2.1 mW over FT8 (101.64 mW), three of them
       over the 102.8 mW goal. The extra cells pad early branches so that
       every sink stands within the 30 ps bound. With 40 ps (FT10) the
       tree had 1,483 buffers and the block 98.51 mW, but port registers
       stood 43.6 ps from their mean at SS, against 31.25 ps.
     - medium
     - Layout changes of the grade go in after the tree where they can
       (FT11's scan_in buffers), so that the tree stays FT8's. A tree that
       bounds the port registers alone would need a setting that the tree
       builder does not have.
     - sign-off's power and clocks checks on FT9a to FT11, and the power
       by group from sign-off's per-instance report
       (runs/compact_fast_1_0_1.rst)
     - listed
   * - G14
     - In the first FT9b run the tree step stopped: none of the 40 nearest
       tree nets clocked motion bank 0's gate 60 ps ahead.
     - low
     - The search tries every candidate before it gives up
       (flow/clock_tree_post.tcl). Layouts whose gates found a net among
       the first 40 are unchanged (the four final DEF hashes).
     - FT9b's second run (motion bank 0's gate on a net 208 um away, 67.8 ps
       ahead), the final DEF hashes of the four layouts
     - closed
   * - G15
     - PORT_INPUT_BUFFER was recorded as doing little, since the repairs
       take most of the BUFx6f buffers back (four are left in FT8).
     - low
     - Without it (FT9a, FT9c) the mv\_, det\_ and feat\_ groups came out 5
       to 27 ps worse at global route, and FT9a's mv\_ intake +7.2 ps after
       routing. The setting stays, and its comment says what it gives.
       With every input buffer kept through the repairs (FT9b) the setup
       at SS was no better, and the input paths came out with 128 to 266 ps
       of hold slack at FF, which was not traced.
     - make groups-grt, groups-route, hold-groups-grt and hold-groups-route
       on FT8, FT9a, FT9b, FT9c and FT11 (runs/compact_fast_1_0_1.rst)
     - listed
   * - G16
     - The routed ECO's SLVT recovery repeated the routed repair's
       extraction, per-corner parasitics and constraint reading.
     - low
     - One procedure, read_routed_parasitics in tools/routed_repair.tcl,
       which both call.
     - the final DEFs of 1.2, 1.2.1 and compact 1.0 rebuilt byte for byte
       (a5bab866..., eaa067ff..., c3483452...), and FT11's layout rebuilt
       by S14 in a clean clone
     - closed
   * - L1
     - A map whose first beat is taken on the edge after its keyframe
       field's first beat is judged against maps_pending, which takes the
       keyframe only on the next edge. The map is dropped (error 4), maps
       pending stays at 1 and no pass runs again until a reset. Two maps
       sent back to back reach it with an ordinary NPU.
     - high
     - The feature store judges the first beat against the count or a
       keyframe that opened on the previous edge (eco/load_order.patch,
       every product).
     - the steps at the end of testbench runs test=eco_requests (678 ps
       products and the grade) and test=fast_map_to_pass (the grade's two
       idle edges after tlast); each run failed without the change and
       passes with it
     - closed
   * - L2
     - After a pass, loads_held took mv_tvalid registered one edge before
       the pass ended, and feat_tready and det_tready opened two edges
       later. A keyframe field raised in between was taken on the same
       edge as its waiting map and list, which were dropped (errors 4 and
       6) and no pass ran again.
     - high
     - Loads stay held after every pass until the block has taken a
       field's first beat, or has seen an edge with mv_tready high and
       mv_tvalid low. Maps and lists are then first taken three edges
       later (eco/load_order.patch).
     - the steps at the end of testbench run test=eco_tracks (keyframe
       raised six to one edges before the readies reopen, map and list
       waiting). Run alone, three of the six placements failed without the
       change; the run fails without it and passes with it. The placements
       rest on the pass's timing as measured at each LANES.
     - closed
   * - L3
     - CI ran no slack check on the routed layouts of the derivatives. The
       flow's routed timing exits 0 whatever the slack, so a shared
       script that left negative slack on either outline passed.
     - medium
     - compact-check and fast-check run sign-off's routed checks
       (placement, macros, grid, routing, slack, electrical) on each
       outline's own configuration (make routed OUTLINE=...).
     - make routed OUTLINE=compact exited 2 on trial LC0's layout (setup
       -0.23 ps at SS, sign-off's slack check FAIL); the signed-off compact
       layout passes the whole sign-off (runs/load_order.rst)
     - closed
   * - L4
     - Release 1.2.2's timing models missed the block on one of 52
       figures: the scan ports' setup in func mode at FF, 2.04 ps apart
       against 1.65 ps. At the worst port, scan_in[7], the driving cell
       takes 10.03 ps into the model's lumped pin capacitance (6.84 fF)
       and 7.90 ps into the block's resistive net to its first cell; the
       arc behind the pin agrees within 0.09 ps. G12's class on the 4:1
       outline, where G12's buffers before global routing moved the layout
       and a clk_core to clk_cfg path missed setup by 9.19 ps (LS6).
     - low
     - A dont_touch BUFx4f beside each scan_in pin, with its port net
       dont_touch, put in on the routed database at the start of the routed
       ECO stage, placed and routed alone (ECO_SCAN_IN_BUFFER,
       flow/route_eco.tcl, flow/scan_in_buffers.tcl,
       tools/routed_repair.tcl). The scan group
       compares within 0.15 ps (SS) and 0.08 ps (FF).
     - make views-compare, run last by make signoff (52 of 52 in LS7 and
       S18, runs/scan_ports.rst)
     - closed
