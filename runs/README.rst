Runs
====

Each row is one run of the flow. Slack figures are at the slow corner with
5% derates and 250 ps setup uncertainty, before the clock tree.

===========  ===========  =========  ========  ========  =========  ==========  =======  ===========  ===============
Run          Level        Stage      WNS (ns)  TNS (ns)  Hold (ns)  Overflow    DRC      Logic cells  Core area (um2)
===========  ===========  =========  ========  ========  =========  ==========  =======  ===========  ===============
trial-1      bae_channel  placement  +0.038    0.000     -0.069     not run     not run  20,751       1,095,433
trial-1      bangor_bae   placement  -3.438    -1238.8   -0.318     not run     not run  47,212       6,774,999
first-pass   bae_channel  sign-off   +0.418    0.000     +0.040     0           0        20,751       1,095,433
first-pass   bangor_bae   placement  -1.619    -825.3    -0.423     not run     not run  39,230       6,604,735
second-pass  bae_channel  sign-off   +0.415    0.000     +0.037     0           0        21,074       1,102,604
second-pass  bangor_bae   placement  -0.549    -1.930    -0.399     see record  not run  40,262       6,634,161
third-pass   bangor_bae   placement  +0.029    0.000     -0.455     5,914       not run  40,262       6,634,161
third-pass   bangor_bae   sign-off   -4.456    -250.3    -2.250     5,914       2,114    40,262       6,634,161
strap-trial  bae_channel  routed     +0.445    0.000     +0.039     0           0        21,074       1,102,604
strap-trial  bangor_bae   clock tr.  -0.242    -0.847    -1.942     70          not run  40,262       6,634,161
sixth-pass   bae_channel  sign-off   +0.287    0.000     +0.053     0           0        21,074       1,015,166
sixth-pass   bangor_bae   placement  -3.918    -193.3    -0.601     not run     not run  40,262       6,365,115
sixth-pass   bangor_bae   placement  +0.005    0.000     -0.466     not run     not run  40,262       6,365,115
seventh      bae_channel  sign-off   +0.354    0.000     +0.039     0           0        21,074       1,015,166
seventh F    bangor_bae   placement  -0.194    -4.417    -0.534     40          not run  not counted  6,363,827
seventh G2   bangor_bae   gl. route  see rec.  see rec.  see rec.   0           not run  not counted  6,363,827
eighth I     bangor_bae   gl. route  +0.621    0.000     -2.267     0           not run  not counted  6,363,827
eighth J     bangor_bae   det.route  see rec.  see rec.  see rec.   0           2,500    not counted  6,363,827
ninth K      bangor_bae   gl. route  see rec.  see rec.  see rec.   984         not run  not counted  6,363,827
ninth L2     bangor_bae   placement  +0.065    0.000     -0.429     not run     not run  not counted  6,428,238
ninth L3     bangor_bae   gl. route  see rec.  see rec.  see rec.   0           not run  not counted  6,428,238
ninth L4     bangor_bae   gl. route  see rec.  see rec.  see rec.   0           not run  not counted  6,428,238
tenth M1     bangor_bae   gl. route  +0.530    0.000     -2.118     0           not run  not counted  6,428,238
tenth M1     bangor_bae   det.route  see rec.  see rec.  see rec.   0           814      not counted  6,428,238
eleventh N1  bangor_bae   gl. place  see rec.  see rec.  see rec.   not run     not run  not counted  6,428,238
eleventh N2  bangor_bae   placement  +0.065    0.000     -0.479     not run     not run  not counted  6,428,238
eleventh N2  bangor_bae   gl. route  +0.641    0.000     -2.319     0           not run  not counted  6,428,238
eleventh N2  bangor_bae   det.route  see rec.  see rec.  see rec.   0           111      not counted  6,428,238
twelfth A    bangor_bae   det.route  -1.886    -385.9    -3.511     0           46       not counted  6,428,238
twelfth B    bangor_bae   gl. route  +0.748    0.000     -2.319     0           not run  not counted  6,428,238
twelfth B    bangor_bae   det.route  see rec.  see rec.  see rec.   0           44       not counted  6,428,238
thirteen D1  bangor_bae   gl. route  +0.867    0.000     -1.949     0           not run  not counted  6,428,238
thirteen D1  bangor_bae   det.route  -2.559    -870.0    -3.423     0           90       not counted  6,428,238
thirteen D2  bangor_bae   placement  -0.066    -0.208    -0.400     not run     not run  not counted  6,428,238
thirteen D2  bangor_bae   gl. route  -2.377    -93.18    -1.688     0           not run  not counted  6,428,238
fourteenth   bae_channel  sign-off   +0.389    0.000     +0.046     0           0        21,074       1,015,166
fourteenth   bangor_bae   placement  -0.374    -2.201    -0.444     not run     not run  40,354       6,428,238
fourteenth   bangor_bae   gl. route  -2.070    -80.69    -1.638     0           not run  40,354       6,428,238
fourteenth   bangor_bae   det.route  -2.695    -85.70    -1.521     0           25       40,354       6,428,238
fifteenth    bangor_bae   placement  -0.893    -2.214    -0.491     not run     not run  40,434       6,428,238
fifteenth    bangor_bae   gl. route  -0.975    -33.71    -1.667     0           not run  40,434       6,428,238
fifteenth    bangor_bae   det.route  -1.210    -26.88    -1.612     0           33       40,434       6,428,238
fifteenth    bangor_bae   sign-off   -3.615    see rec.  -3.854     0           0        40,434       6,432,750
seventeenth  bae_channel  sign-off   +0.405    0.000     +0.050     0           0        21,074       1,015,166
seventeenth  bangor_bae   placement  -1.683    -21.81    -0.440     not run     not run  40,434       6,428,238
seventeenth  bangor_bae   gl. route  -4.157    -150.9    -1.672     0           not run  40,434       6,428,238
===========  ===========  =========  ========  ========  =========  ==========  =======  ===========  ===============

The sign-off rows are ``signoff``'s own figures after extraction, with the
clock tree built; the top's DRC column there counts the detailed router's
violations. The fifteenth-pass top's sign-off row has no TNS: its record
gives ``signoff``'s worst setup and hold slack with the count of failing
endpoints (340 setup, 31 hold), and that run's report was not kept. Its core
area is ``signoff``'s, to the six digits of ``signoff.csv``; the flow's rows
of the same run give 6,428,238 um2, and the cause of the difference was not
traced. The strap trial's partition row is the flow's report after
extraction, and its top row the clock tree stage's. The two sixth-pass top
rows are runs A and B of that record; the seventh-pass top rows are runs F
and G2 of its record. Run I's hold is the flow's, with both corners loaded
(see its record for the fast corner alone), and run J's DRC column is the
detailed router's count when it was stopped. Run M1's hold is the flow's
with both corners loaded, and its detailed-route row gives the router's count
after nine iterations, with the run still going. Run N1 stopped in global
placement (GPL-0305); run N2's hold figures are the flow's with both corners
loaded, and its detailed-route row gives the router's count after ten
iterations, with the run still going; that run stopped with its session
before it wrote a database. Run A routed run N2's global-route database again
to the new end iteration: its row gives the flow's figures with extracted
parasitics and both corners loaded, and the router's count after the antenna
round. Run B's detailed-route row is the router's count after its first
route, before its antenna round, which was still going.

Records
-------

* ``trial-1.rst``: first full-size synthesis and placement of both levels, the
  cell counts at both interpolator orders and the top's placed timing.
* ``loop-study.rst``: the loop gain study on the reference model, which also
  moved the stamps to 1/16 ns.
* ``first-pass.rst``: the partition routed to GDS and signed off whole, the
  top's synthesis script, reset release registers and placement, and the gate
  simulation failure from random starts.
* ``second-pass.rst``: the RTL freeze, the partition routed again and signed
  off, the top placed on the frozen RTL with its clock tree, and the cause of
  the top's routing stall.
* ``third-pass.rst``: the top's global route diagnosed and its floorplan,
  grid, scan order and wire model changed; the top placed within its timing
  target and taken through its clock tree, global route with overflow,
  detailed route, GDS, a whole ``signoff run`` and the own flat checks.
* ``strap-trial.rst``: the partition's SRAM straps in the crossing bands
  thinned, the partition built and checked again, and the top's global route
  with them.
* ``sixth-pass.rst``: both levels reshaped to the 3.5:1 outline, the partition
  routed and signed off whole, the top placed twice, its clock trunk routed
  alone, and its global route.
* ``seventh-pass.rst``: the partition rebuilt and signed off again, the
  input stations spread by channel, the bands' Metal5 opened to the top's
  global router, the leaf balance of the top's tree mended, and the top's
  first global route without overflow.
* ``eighth-pass.rst``: the top's global-route stage from ``make``, its
  detailed route stopped first on the global router's wires and then on
  Metal5 shorts over the east plan SRAM, the fast-corner hold misses into
  ``aclk`` registers, and the east region's cell area by stage.
* ``ninth-pass.rst``: the top's global route with a reduced capacity over
  the plan SRAMs (run K, overflow), the causes of the east region's growth
  (global placement's idle buffers, the clock tree's buffer sizes) and of the
  crossing load over the east plan SRAM (logic in the plan column), and the
  top rebuilt from synthesis with the fixes (runs L, L2, L3, L4), whose
  global-route stage stops in its hold repair (GRT-0232).
* ``tenth-pass.rst``: the global-route stage's incremental routes allowed to
  finish congested, with a full route again on overflow; the top's global
  route without overflow (run M1) and its detailed route, whose violations
  gather north of the plan SRAMs, where the repairs' repeaters filled the
  rows beside the row-less plan column.
* ``eleventh-pass.rst``: the plan column's rows kept for the repairs'
  repeaters under a soft blockage, which global placement takes out (run N1
  stopped on it in the west strip's region), and the top rebuilt with it
  (run N2) to global route and detailed route.
* ``twelfth-pass.rst``: run N2's last markers beside the supply straps' via
  stacks; the top's detailed route stopped after twelve iterations (run A,
  46 violations), the ECO stage's marker clearing, narrower via stacks tried
  on a branch (run B), the clock port net and wire capacitance that cost run
  A's setup 2.5 ns after extraction, and the GDS stream-out fix.
* ``thirteenth-pass.rst``: the top's wire models fitted to its extraction
  and the corners' wire factors; the estimate at global route found timed
  without wires since the trunk stage (the trunk's SPEF replaced every other
  net's estimate), so that the global-route rows of runs since sixth-pass
  read no wires (run D1's +0.867 ns reads -1.964 ns with them); the clock
  groups' root nets, the SRAMs' clock lead, and the ECO's estimates and
  route; run D1 routed in detail, and run D2 built from synthesis with the
  fixes.
* ``fourteenth-pass.rst``: the reset-crossing change and its tests, both
  levels rebuilt from committed files on a new machine, the partition's
  antenna net that its ECO leaves, and the top from the changed RTL.
* ``fifteenth-pass.rst``: the dwell sequencer's look-ahead below zero and
  the false path on the core reset's release, with their tests, and the top
  laid out again from the RTL that holds them.
* ``sixteenth-pass.rst``: ECO trials on the partition of run
  fourteenth-pass (the antenna swap) and the top of run fifteenth-pass (held
  cells, the antenna repair's congestion stop), and the partition's sign-off
  on run fourteenth-pass's database.
* ``seventeenth-pass.rst``: the partition built from an empty build folder
  with the ECO's detour report mended, its whole sign-off (SIGNOFF PASS), the
  tests of the detour report and of the underrun read, and the top on the
  new partition's views to global route, where a chain of 32 buffers from
  the stage's repairs sets its worst path.
* ``signoff.csv``: the figures of the last whole ``signoff`` run of each
  level, written by ``signoff run --record``.
