Release 1.0 after the twelve-lane derivative
============================================

The derivative shares the five-lane block's RTL body, bench body, flow hooks
and scripts, so the released layouts were rebuilt from a clean checkout and
the release runs were repeated. Release 1.0 is recorded with the frozen
design's ``6_final.def`` MD5 14daa129122ce0d565f89796624bfe2d and the ECO's
e50d1779d8c8be0d56beea0633b59cf0 (``runs/signoff_final.rst``,
``runs/eco_closure.rst``).

The five-lane synthesized netlist kept its MD5
(f962457691907fc04aec3f66255d946d) after every RTL change of the derivative,
since the broadcast grouping, the compare stages and the registered
commands are parameters whose defaults keep the five-lane elaboration.

Rebuild and release runs
------------------------

From a clean clone of commit 1a1a0d1, ``make route eco`` rebuilt both
layouts in 390 s:

::

    14daa129122ce0d565f89796624bfe2d  build/flow/results/sky130hd/bullace_acq/base/6_final.def
    e50d1779d8c8be0d56beea0633b59cf0  build/eco/results/sky130hd/bullace_acq/eco/6_final.def

On those layouts, from the same checkout:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Command
     - Result
   * - Frozen design
     - ``signoff run signoff/bullace_acq.toml --release``
     - SIGNOFF PASS, 30 checks passed, ``record`` 18 of 18
   * - ECO on the updated kit
     - ``signoff run signoff/bullace_acq_eco.toml --release``
     - SIGNOFF PASS, 31 checks passed, ``record`` 18 of 18

The first attempt of these runs stopped at the export step when the disk
filled up with layout trials; the runs above were started again once space
was freed.

The runs took 42 and 46 minutes beside layout jobs of the derivative.
Commit 7ed2546 came after them: it registers the commands in the
derivative's lane groups and leaves the five-lane elaboration as it was
(the five-lane netlist's MD5 above), so the runs were not repeated there.
Later commits change the derivative's settings and hooks that run only
with its settings (placement regions, the SRAM clock trim, the clock
buffers of moved SRAM gates). At commit 6281618, which holds all of them, a
clean clone rebuilt both layouts again, the frozen one in CI's layout step
and the ECO with ``make eco``, with the same MD5 sums:

::

    14daa129122ce0d565f89796624bfe2d  build/flow/results/sky130hd/bullace_acq/base/6_final.def
    e50d1779d8c8be0d56beea0633b59cf0  build/eco/results/sky130hd/bullace_acq/eco/6_final.def

The release runs were not repeated at that commit, since the layouts, the
five-lane netlist, the five-lane bench's runs and the sign-off
configurations are the ones they passed on.

The derivative's later changes to shared files (the placement options of
``flow/floorplan/macros.tcl``, the router's cell-freeing step moved into
``flow/route/incremental.tcl``, the Makefile's routed-ECO hook, the repair
mode hook and the met5 offset, each off unless the derivative's settings
set it) were checked the same way. Clean clones of commit caac4e9 (before
the repair mode hook and the met5 offset), of commit 76bf96c (with every
shared change of the derivative's layouts) and of commit 0d142fc (where
the routed repairs take the tool's options from ``tools/``) rebuilt both
layouts with ``make route eco``, in 397 s, 703 s and 324 s beside other
jobs, with the same sums each time:

::

    14daa129122ce0d565f89796624bfe2d  build/flow/results/sky130hd/bullace_acq/base/6_final.def
    e50d1779d8c8be0d56beea0633b59cf0  build/eco/results/sky130hd/bullace_acq/eco/6_final.def

The release runs were not repeated after 1a1a0d1.

A clean clone of commit 67992ec, which holds the derivative's routed ECO
of its ninth layout (the reset tree, the split copy nets and the slew
passes, all in ``flow/route/route_eco.tcl`` and run only with the
derivative's settings), rebuilt both layouts with ``make route eco`` in
580 s beside the derivative's whole sign-off, with the same sums:

::

    14daa129122ce0d565f89796624bfe2d  build/flow/results/sky130hd/bullace_acq/base/6_final.def
    e50d1779d8c8be0d56beea0633b59cf0  build/eco/results/sky130hd/bullace_acq/eco/6_final.def

``make signoff`` from a clean clone of 7e7857e
----------------------------------------------

A clean clone of commit 7e7857e (build folder a link to a folder outside
it, as for every run here) ran the steps of ``make signoff`` with
``SIGNOFF_ARGS=--release``, as two commands run one after the other: the
release 1.0 part (the frozen layout, its release run, ``make
own-checks``, ``make handoff``, then ``make signoff-eco``) and then ``make
l12-signoff``. The split let the derivative's part start once release 1.0
had passed, beside layout trials of the derivative.

::

    14daa129122ce0d565f89796624bfe2d  build/flow/results/sky130hd/bullace_acq/base/6_final.def
    e50d1779d8c8be0d56beea0633b59cf0  build/eco/results/sky130hd/bullace_acq/eco/6_final.def
    0c98e4c6398df107be502b79e10c375a  build/l12/flow/results/sky130hd/bullace_acq_l12/base/6_final.def

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Time
   * - Frozen design, ``--release``
     - SIGNOFF PASS, 29 checks passed, ``record`` 18 of 18
     - 41 minutes, after 4.3 minutes of layout
   * - Frozen design, ``make own-checks`` and ``make handoff``
     - pass
     - 2 minutes
   * - ECO, ``--release``, ``make eco-checks``, ``make handoff-eco``
     - SIGNOFF PASS, 30 checks passed, ``record`` 18 of 18; no banned
       instance among 256,338, 3,327 of 142,189 instances touched
       (2.34%)
     - 40 minutes with the ECO's layout
   * - Derivative, ``make l12-signoff`` (layout, ``--release``, own
       checks, hand-off views)
     - SIGNOFF PASS, 29 checks passed, ``record`` 18 of 18; own checks
       all pass but ``make l12-skew`` (1.307 ns at ss, listed as
       ``l12_tree_skew``), so make ends with status 2
     - 68 minutes, about 20 of them layout

The lock check reported itself not applicable in the clone; it passed in
the release runs of commits 51dec77 and 7461e26. Later
commits change the derivative's records, a Makefile dependency that only
the derivative's routed stage and settings use, and one test in the
derivative's routed ECO that no path of its ninth layout reaches. A clean
clone of commit 2ccfd15 rebuilt the derivative's layout with ``make
l12-layout`` in 760 s with the same MD5 sum, and both release 1.0 layouts
with ``make route eco`` in 236 s with the sums above. A first run of that
``make route eco`` stopped in the ECO's final report when the disk filled
with layout trials, and was run again from an empty build folder.
