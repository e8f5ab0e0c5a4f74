Runs
====

Each row is one run of the flow. Slack figures are at the slow corner with
5% derates and 250 ps setup uncertainty, before the clock tree.

========  ===========  =========  ========  ========  =========  ========  =======  ===========  ===============
Run       Level        Stage      WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC      Logic cells  Core area (um2)
========  ===========  =========  ========  ========  =========  ========  =======  ===========  ===============
trial-1   bae_channel  placement  +0.038    0.000     -0.069     not run   not run  20,751       1,095,433
trial-1   bangor_bae   placement  -3.438    -1238.8   -0.318     not run   not run  47,212       6,774,999
========  ===========  =========  ========  ========  =========  ========  =======  ===========  ===============

Records
-------

* ``trial-1.rst``: first full-size synthesis and placement of both levels, the
  cell counts at both interpolator orders and the top's placed timing.
* ``loop-study.rst``: the loop gain study on the reference model, which also
  moved the stamps to 1/16 ns.
