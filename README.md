# Bangor-BAE

Bangor-BAE is the multi-beam symbol-clock alignment and timestamp engine of a
beam-hopping gateway modulator, in IHP SG13G2 at 120 MHz. It takes symbols for
32 beams from the framer, resamples each beam on its own symbol clock with a
Farrow interpolator and hands one sample per cycle and channel to the pulse
shaper. A time plan sequences the dwells, every dwell's first sample is stamped
with time of day, and a proportional-integral loop steers each beam's symbol
clock onto its delay target. The top level `bangor_bae` holds four copies of
the hardened channel partition `bae_channel`, ten SRAMs and the shared logic.

![Top level after placement, with its four partitions, the plan SRAMs, the empty plan column between them and the east region's cells, run ninth-pass (run L2)](runs/ninth-pass/top_place_L2.png)

The design is not signed off. The last finished layout of both levels is
that of run fifteenth-pass: the top built from the RTL of commit c1975b4
(with the reset-crossing change of commit a416e7e) and the flow of commit
27b86e5, on the partition of run fourteenth-pass (flow of commit f464b2c).
Both levels reached GDS. That partition passes 28 checks of its `signoff
run`, with setup +0.389 ns and hold +0.046 ns, and is open on one antenna
net, `corr_rate[9]` at ratio 215.39 against 200 (runs fourteenth-pass and
sixteenth-pass). The partition `bae_channel` (770.40 x 1,341.90 um) built
again from an empty build folder with the flow of commit 80feac2, whose ECO
gives that net's hold buffer a larger input, is signed off: its whole
`signoff run` ends SIGNOFF PASS with 29 checks, setup +0.405 ns and hold
+0.050 ns (run seventeenth-pass). No top has been finished on it: the top
built on its views read setup -4.157 ns at global route, its worst path
through a chain of 32 buffers that the stage's repairs put in, and was
stopped there. The top `bangor_bae` of run fifteenth-pass
(4,800.00 x 1,349.46 um, 3.56:1) ends its `signoff run` SIGNOFF FAIL with 21
checks passed; equivalence with its netlist, routing, LVS and DRC are clean.
`levels` fails, since the partition's report it read was older than the
RTL, and slack, antenna, clocks and electrical are open: setup -3.615 ns,
hold -3.854 ns and removal -1.665 ns at the slow corner, 14 antenna nets,
port skew 4.073 ns, and slew on 168 pins (run fifteenth-pass). Those misses
come from the top's ECO, whose route of the changed nets sent 313 of them
round; its detailed route had read setup -1.210 ns and hold -1.612 ns. The
fast-corner hold pass crashed in its antenna repair, and the finish ran
without it. `make signoff` has not yet run end to end from a clean checkout;
its partition steps, the flow to GDS and the views from the routed
partition, ran from an empty build folder in run seventeenth-pass.

Run thirteenth-pass found why the top's timing fell apart after routing: the
global-route stage had read the trunk's SPEF after each estimate, which
replaced every other net's estimate, so the clock match and the repairs ran
without wires. The flow now merges the trunk's extraction into the estimate
(commit 2912c9c), estimates with wire models fitted to the top's extraction,
drives the clock groups' long root nets with root-sized buffers, holds the
SRAMs within their clock lead, and routes the ECO's changed nets with a whole
global route. The setup repair at global route still reads about 1 ns better
in its own view than the stage's report after it (review rows 51 to 53).

Open beyond `signoff/pending`, from runs eighth-pass and ninth-pass and their
reviews:

- The flat checks (timing across both levels, clock insertion and skew,
  clock slew, scan shift, four-state run, TM2.bR, IR sum) have not run
  since run third-pass.
- The slave's power-up reset (`aclk_rst_n | core_rst_n`) brings a path
  from the core's release register to the reset pins of `hold_first` and
  `hold_second` on `aclk`, which misses recovery by 0.208 ns and removal by
  0.092 ns at global route (run fourteenth-pass). It cannot change those
  registers, whose D input and state are both 0 whenever the core reset
  releases them, so the constraints cut it by a false path (commit
  853172e). `make bench-reset-skew` checks that condition at every release
  of the core reset while `aclk_rst_n` is low (11 releases, 2 of them on an
  `aclk` edge), and `bench-reset-skew-hold-fails` sees it fail on a copy
  whose `hold_first` loads 1. Zero-delay simulation puts a release only on
  an edge or between edges, not inside the recovery window.
- `make bench-reset-skew` checks one assertion point per scenario, not a
  sweep, and a handshake at the fourth `aclk` edge after `rst_n` asserts,
  which the specification allows, is not reached in zero-delay simulation.
- The top's worst setup paths run from `receive_select` through the
  period select and the 8 x 20 bit product into `offset_product` of the
  loop comparator's lanes, 24 stages taking more than the clock period with
  wires (runs A and D1); whether repairs reach them is open (review rows
  51 to 53).
- The east region holds 61.4% of its rows after global route (run
  eleventh-pass, run N2, with the plan column's rows now counted; 64.4% in
  run M1 and 68.0% in run I), under the 65% ceiling; its figure after the
  ECO is not measured. Locally it is uneven: 29 bins of 50 um stand at 97%
  or more at global route, most of them the input stations' blocks (run
  eleventh-pass).
- The plan column between the plan SRAMs holds repeaters, the SRAMs' tie
  cells and antenna diodes but no logic,
  which departs from the plan's shared logic column (review rows 48 and
  49).
- With both corners loaded the flow gives `aclk` the slow corner's latency
  at the fast corner, so its hold repair gives up on real fast-corner misses
  into `aclk` registers (0.31 ns func, 0.41 ns shift, run I). The top's ECO
  repairs hold again with the fast corner alone; at the top that pass
  crashed in its antenna repair in run fifteenth-pass, and the finish ran
  without it (review row 43).
- Mutant survivors that lose a reset (at the top, since commit a416e7e,
  the input stations' skid count, one event counter, and `consume_mu` and
  `consume_beam` of the consume stage; `y_5` of the interpolator and
  `rate_window` in the partition) are shown unobservable
  under a legal reset by simulation (`make bench-lost-resets`, with
  `bench-lost-resets-fails` catching a `rate_window` that keeps its value),
  not by proof. The partition's control draw keeps survivor 100
  (`dwell_control.sv` line 168, `!lane_drop[l]` stuck at 1). Its only effect
  is a symbol available one cycle sooner inside the window that the
  specification leaves open, so no test written from the specification can
  catch it. `make bench-lane-flush` holds the RTL to its own read order there
  and `bench-lane-flush-fails` catches the mutant, outside the sign-off.
- The top's control mutant with the stamp gate's enable held on
  (`stamp_unit.sv` line 43, number 100 in the draw of run fifteenth-pass)
  still counts as a survivor of the mutant check. It changes
  `stamp_beam`, `stamp_time` and `stamp_phase` only while `stamp_valid` is
  low, and `make proof-stamp-fields` proves, unbounded, that this reaches no
  output of `bangor_bae` from a reset with `test_mode` and `scan_en` low
  (`make proof-stamp-fields-fails` sees the proofs fail on three bad
  copies). No test can kill it, since the specification presents the fields
  for one cycle only. The proofs read the RTL, not the netlists, with the
  bench's model of the clock gate and the resets taken as synchronous. In
  test mode the gates stay open and a scan shift unloads the stamp
  registers, which do differ. The proofs' chaining (every loop between the
  stamp unit, the loop comparator and the NCO banks passes through a
  register) and the split of the loop comparator's induction into 25 tasks,
  four of which end as a passed induction step whose base case another task
  covers, are argued in the proof files, not checked by a tool. The times
are those of run eleventh-pass, at 2 processes.

  | Proof | What it shows | Engine | Wall time |
  |---|---|---|---|
  | `stamp_mutant` | The mutant gives the original's `stamp_valid`, and the same fields while it is high | abc pdr | 1 s |
  | `loop_compare` | Stamp payloads that differ only while invalid give the same `corr_valid` and error table, and the same `corr_beam` and `corr_rate` while `corr_valid` is high | smtbmc with Yices, 25 induction tasks | 652 s |
  | `nco_bank` | Correction payloads that differ only while invalid give the same outputs | abc pdr | 43 s |
  | Reader check | The stamp fields reach only the loop comparator, the corrections only the NCO banks, the error table only the register file | Yosys | seconds |
- The review rows marked open in `doc/design_review.rst`.

The RTL was frozen at commit 05b0354. Four changes followed, all in the
top's RTL:

- The top joins the partitions' scan chains (commit 1cdb852).
- The DPLL holds its lock count at zero while disabled, as the
  specification says (commit cecf0de, `make bench-dpll-disabled` and its
  `-fails` twin).
- The resets cross between the AXI slave and the core only through
  synchronizers (commit a416e7e). The slave reads the core's reset state
  through a two-stage synchronizer on `aclk`, and its own reset asserts on an
  `aclk` edge. The register file's response registers have no asynchronous
  reset and show a result to the slave three cycles after loading it. This
  changes the AXI timing at a core reset, the response latency and the
  minimum reset lengths (now 2 and 4 cycles), as the specification states.
  `make bench-reset-skew` tests each reset alone with its assertion reaching
  part of the other domain's registers one clock later, and its `-fails`
  twin sees all six faults on the RTL before the change.
  `make equiv-reset-mend` proves the slave and the register file equal to
  the frozen ones outside the synchronizers and the settle stage.
- The dwell sequencer takes a look-ahead threshold below zero as reached, so
  an entry whose start lies less than 32 steps above zero is issued at once
  and late (commit c1975b4). The bench's `plan_near_zero` run checks offsets
  of 0, 200 and 266 ns after a core reset, and `make bench-plan-near-zero-fails`
  sees it fail at all three on the RTL before the change.

`make equiv-scan-join` proves the top equal to the frozen top, given the
DPLL, reset-crossing and sequencer changes, outside the scan connections.
No ECO or metal-change script was written for these changes: the top is laid
out again from the changed RTL (run fifteenth-pass).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Samples per cycle, whole block | at least 4.0 | 4.0 | bench workload, 8ac8bb1 |
| Logic cells per partition | planned 21,000 at `INTERP_ORDER` 2 (estimate 16,000, size check 48,000) | 21,074 | second-pass, 05b0354 |
| Logic cells at the top | planned 40,000 (estimate 14,000, size check 120,000) | 40,434 | fifteenth-pass, c1975b4 |
| Logic cells in all | planned 124,000 (estimate 78,000) | 124,558 | second-pass, 05b0354 |
| Placed WNS, partition, slow corner | at least -0.42 ns | +0.173 ns | seventh-pass, f8ec6cd |
| Placed WNS, top, slow corner | at least -0.42 ns | +0.065 ns | ninth-pass run L2, 4d03455 |
| Routed WNS and hold, partition | 0 ns | +0.405 ns, +0.050 ns (sign-off) | seventeenth-pass, 80feac2 |
| Partition utilization | 53% at start | 53.0% | sixth-pass |
| Top utilization over the east region | 50% at start | 50.1% (floorplan check) | ninth-pass run L2, 4d03455 |
| Die area, partition | at most 1,060,000 um2 | 1,033,800 um2 (770.40 x 1,341.90 um) | sixth-pass |
| Die area, top | at most 6,580,000 um2, about 3.5:1 | 6,477,408 um2 (4,800.00 x 1,349.46 um), 3.56:1, floorplan only | ninth-pass run L2, 4d03455 |
| Partition clock latency and skew | 1.6 ns, 0.3 ns | 1.956 ns, 0.302 ns (flow, slow, after the ECO); port skew 0.177 ns against sign-off's 0.5 ns | seventeenth-pass, 80feac2 |
| Partition IR drop and power | 2% | 0.084% (VSS), 0.070% (VDD), 23.15 mW (sign-off) | seventeenth-pass, 80feac2 |
| Top clock trunk, routed length against span | | within 0.3% on all five nets, on the north band's Metal5 | seventh-pass run F, bef15d9 |
| Top global route overflow | 0 | 0 after 21 iterations with the plan column free and 75% of Metal5 over the plan SRAMs; 984 with 30% | ninth-pass runs L2 (4d03455), L3 (a07ee69) and K (533345c) |
| Top detailed route | 0 violations | 0 at sign-off's routing check, after the ECO (33 after the detailed route stage) | fifteenth-pass, c1975b4 |
| Top routed timing, slow corner (sign-off) | 0 ns | setup -3.615 ns, hold -3.854 ns, removal -1.665 ns | fifteenth-pass, c1975b4 |
| Flat timing across the hierarchy, slow corner, func | 0 ns | setup -4.599 ns, hold -2.265 ns | third-pass |
| Clock insertion and skew, every sink, flat | 5.1 ns, 0.7 ns | 8.952 ns, 5.719 ns (slow) | third-pass |
| TM2.bR on the top's GDS | 0 | 0 | third-pass |
| Scan shift through every chain, flat final netlists | pass | pass, 8 chains | third-pass |
| Top `signoff run`, whole, both modes | SIGNOFF PASS | SIGNOFF FAIL, 21 checks passed; `levels` failed on the partition's stale report; slack, antenna, clocks and electrical open | fifteenth-pass, c1975b4 |
| Partition `signoff run`, whole | SIGNOFF PASS | SIGNOFF PASS, 29 checks (seventeenth-pass); SIGNOFF OPEN, 28 checks passed, antenna open on one net, on the partition that the top of run fifteenth-pass holds (sixteenth-pass, on run fourteenth-pass's database); with `--release` SIGNOFF PASS, 30 checks (sixth-pass) | seventeenth-pass, 80feac2; sixteenth-pass on fourteenth-pass, f464b2c |
| ToD to every stamp register | at most 4 cycles, equal | 3 cycles, equal | bench latency |
| Stamp to NCO correction | at most 7 cycles | 7 cycles | bench latency |
| Partition output register to pin | at most 4 cycles, equal | 1 cycle, equal | bench latency |
| NCO phase accumulation and wrap | one cycle | one cycle | bench latency |
| Loop settling from 4 ns late | stated in the study | 5 dwells at 60 Msymbol/s | loop study, c399cc2 |
| Line and branch coverage | 90% | top 100%, 99.3% (sign-off); partition 100%, 100% (sign-off), 98.7% branches by its own bench | fifteenth-pass, c1975b4; seventeenth-pass, 80feac2 |
| Mutants caught, all and control | 85%, 70% | partition 93.3%, 95.0% (sign-off, seventeenth-pass, 80feac2); top 90.0%, 95.0% | fifteenth-pass, c1975b4 |
| Top utilization, east region | at most 65% (floorplan check) | 58.7% placed, 61.9% after the tree (68.0% at global route in run I) | ninth-pass run L2, 4d03455; eighth-pass run I |
| IR drop sum of both levels | at most 3% | 0.386% (0.069% + 0.317%) | second-pass, third-pass |

Figures at the slow corner use 5% derates and 250 ps setup uncertainty, with
ideal clocks before the clock tree. What was run and what was not is in
`runs/`, and every open item is in `signoff/pending`.

## What you need

- The IHP SG13G2 kit at `$PDK_ROOT` and OpenROAD-flow-scripts' platform files at
  `$FLOW_HOME`, read where they lie.
- Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout,
  Python 3 with pytest.
- The sign-off command `signoff`, which is the project's sign-off. Only its
  verdict SIGNOFF PASS counts as signed off.

## Test command

```
make ci
```

`.ci/run` installs what it needs and runs it. It runs the reference model's
tests, `signoff run --only lock,design,bench,mutants,coverage` on the top (the
bench's runs, the mutants and line and branch coverage),
`--only lock,design,bench,coverage` on the partition, the partition's flow
through global placement with the floorplan and scan check
(`scripts/check_floorplan.tcl`), `signoff run --early` on the placed
partition and on the top's netlist, and the ECO stage's detour report on a
database of its own (`make test-detours` with its `-fails` twin), since CI
routes no database for the ECO stage to run on.

The top's sign-off run takes longest, so `make ci` starts it at once on five
eighths of `NUM_THREADS` (5 of 8) and runs the other checks one after another on
the rest of the threads beside it. Each line of the log begins with `[top bench]`
or `[rest]` to show which group printed it. The other checks go on past a
failure, and `make ci` fails if either group fails.

| Run from an empty checkout, 8 threads | Load average | Wall time |
|---|---|---|
| Checks one after another (3bbace4) | 19.9 | 36.5 min |
| Split (3bbace4 with the recipe of 75594ab), first run | 19.8 | 28.2 min |
| Split, second run | 14.9 | 20.1 min |

The load average is that of the whole machine (15 cores) during the run, which
shared it with other flow runs, so the figures vary by several minutes between
runs.

The CI service ran `.ci/run` on commit 9a0312a in 1,018 s (17.0 min), on
commit d3d6136 in 880 s (14.7 min) and on commit 2955b72 in 853 s (14.2 min),
within the 20 minutes allowed on 8 threads. With the longer reset runs of the
bench, `.ci/run` from a clone of commit 90089cc passed here in 935 s
(15.6 min), beside a flow run at 10 threads (run fourteenth-pass). With the
detour report's tests added, `.ci/run` from a clone of commit dc77294 passed
here in 949 s (15.8 min) with an empty `HOME`, beside the flow runs of run
seventeenth-pass.

## Building

| Target | Result |
|---|---|
| `make synth` | Netlists and cell counts of both levels |
| `make place` | Both levels through detailed placement, the top on the partition's abstract |
| `make abstract` | The partition's LEF and Liberty views, one corner per session (`ABSTRACT_SOURCE=10_finish` takes them from the routed partition) |
| `make cts global-route detail-route eco finish gds` | The back-end stages of both levels, to GDS |
| `make signoff` | Both levels from a clean checkout to GDS, the partition's views from its routed database, then `signoff run` on each |
| `make pictures routed-pictures` | Layout pictures of the placed and routed levels |
| `make check-floorplan` | The floorplan and scan check on both placed levels |
| `make own-checks` | Flat clock tree and timing, clock slew, TM2.bR, IR sum and the floorplan check on the final databases |
| `make scan-shift fourstate` | Scan shift through every chain of the flat netlist, and the four-state reset run in Icarus |
| `make equiv-rtl` | Equivalence of the changed RTL modules to a base commit |
| `make proof-stamp-fields` | Mutant 99's stamp fields proven unobservable at the top's outputs in function mode (with a `-fails` twin) |
| `make equiv-scan-join` | The top with the partitions' chains joined, proven equal to the frozen top outside the scan connections |
| `make equiv-reset-mend` | The AXI slave and register file with their reset synchronizers, proven equal to the frozen ones outside the reset front end and the settle stage, and the top's connections equal but for the slave's `test_mode` (with a `-fails` twin) |
| `make bench-absolute bench-counters-reset bench-lost-resets bench-dpll-disabled bench-fifo-edge bench-lane-flush bench-reset-skew bench-plan-near-zero bench-underrun-read` | Bench runs outside sign-off: dwell starts and stamps at their absolute cycles, event counters after a core reset, the mutant survivors' lost resets, the DPLL's lock count while disabled, the FIFO availability bound on the RTL, a beam flushed at a dwell start, and a reset of one domain alone whose assertion reaches the registers of the other domain with skew, a one-entry plan just above ToD zero, and an underrun count read while another beam of its channel underruns (each with a `-fails` twin, the reset-skew run with two) |
| `make test-detours` | The ECO stage's report of nets that its route sent round, on a database of the test's own with wires of known length (with a `-fails` twin that takes the wire length from odb's `dbWire getLength`) |
| `make check-budgets` | The partition budgets page against both partition SDCs and the LEF |
| `make handoff RUN=NAME` | GDS, LEF, Liberty and SPEF per corner, netlists and SDCs of both levels from the final databases, with a manifest |
| `make handoff-liberty-check RUN=NAME` | The top timed with the partition's Liberty view and flat, per corner and mode |

Each own check has a `-fails` target that shows it failing on a bad input.
Every stage writes a checkpoint database under `build/flow/LEVEL/` and reruns
only when the content of its inputs changes. `NUM_THREADS` sets the thread
count (8 by default, as in every recorded run). The count is not among a
stage's inputs, so keep it for a rebuild. Even at the same count, the partition's
placement rerun from the same inputs has differed in one flip-flop's
orientation (run tenth-pass), so a rebuild is equivalent, not always
identical. The top routes its clock trunk in a stage of its own (`6_trunk`) between the
clock tree and global route. `make signoff` has not yet run end to end from a
clean checkout; the top of run sixth-pass ran its stages with the flow's
scripts, on copies of the partition's views.

## Documents

- `doc/specification.rst`: function, arithmetic, timing, floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome of every collision.
- `doc/bus_plan.rst`: the long buses, their bands, stations and track counts.
- `doc/design_review.rst`: the plan review's findings with their fixes and tests.
- `doc/integration.rst`: notes for chip integration.
- `doc/partition_budgets.rst`: the partition's port, clock, IR-drop and layer budgets.
- `tb/README.rst`: the bench runs and what each covers.
