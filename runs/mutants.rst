Mutants
=======

The sign-off command's mutation check draws 30 mutants over all modules and
20 in control logic, and the bench must catch 26 and 14 of them. The first
run (commit 382fa1b) also showed that the RTL as the checker's reader takes
it differed from the simulator's reading in one place: the CODE registers
were written through a part-select with a variable base that ran past the
end of the 254-bit vector for word 7, and the checker's reading dropped the
write, so ``workload`` failed with no mutant on. The words are now written
by constant slices (commit 382fa1b).

The survivors of the first run showed what the bench never did: no case had
lane 2 or lane 3 as the best lane, so their SATURATED flag, noise floor and
first-path pass were never reported; every code had +1 at element 9, so a
miscount of the -1 elements there changed nothing; ``scan_mode`` was never
1, so the reset bypass was untested; and no sample reset fell while a short
last fold waited for the ring. The cases ``lane2`` (negated m-sequence, lane
2 best, a first path before the peak) and ``lane3`` (lane 3 best) and three
reset checks (in scan mode, while a short last fold waits, and with
``clk_sample`` stopped) caught mutants 2, 7, 15, 18, 94, 99 and 101.

The second run (commit 35d28f2) left five survivors: a lane's register
clock gate forced on (mutant 20), a fold boundary taken with the lag at 0
while the lane is not streaming (90), the window answer captured in every
cycle of the read (93), ``hrdata`` loaded during the wait states of a window
read (100) and one SRAM clock pulse dropped after a stream ends (102). Two
of them change something at the ports and now have checks of their own:

- ``hrdata`` must hold through wait states and between transfers. Mutant
  100 loads the old window word in every wait state of a window read.
- A sample reset in ``drift_up`` in the cycle in which fold 1's first lag
  sits in the lanes' input registers, after which every lane must read
  alike at lags 1, 137, 300 and 505. With mutant 90, lane 3's first window
  read takes the pending slip (its lag register still holds 0) and reads
  each bank address one lag early.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
     - First failure
   * - 90
     - ``rtl/acq_lane.sv:169``, lane 3's ``boundary`` with ``in_stream``
       stuck at 1
     - ``resets``
     - ``window lag 1 after a sample reset in fold 1: lane 3 reads
       0004fff9, lane 0 0008000f``
   * - 100
     - ``rtl/acq_ahb.sv:91``, ``win_done`` stuck at 1 in the logic of
       ``hrdata``
     - ``bus``
     - ``hrdata changed from 00000000 to ffffffff outside a response``

Mutant 93 (``rtl/acq_cdc.sv:279``, ``rd_valid`` stuck at 1 in ``reading &&
rd_valid``, the enable of ``answer_data``) survives, and no test can see it.
With it, ``answer_data`` takes ``rd_data`` in every cycle of a window read
instead of only in the cycle of the answer, and the last of those captures
is the answer itself, because ``reading`` falls at that edge. The fabric
side takes ``answer_data`` only after the acknowledge has crossed, and the
acknowledge rises at the same edge as the answer is captured. Before a read
starts the acknowledge has already fallen, since a new request is seen only
after ``request_sync`` was 0 for a cycle, which clears it. Both resets clear
``reading`` and the acknowledge together. So the extra captures are always
overwritten before anything reads the register, and no port, register or
clock differs. The proof in the mutation check does not finish within its
minute on a design of this size, so the mutant stays listed as a survivor.

Mutants 20 and 102 survive. Mutant 20 runs lane 2's register clock from
reset on, and mutant 102 drops the SRAM clock's last pulse of a stream,
which comes after the last write, while the lane still holds its older
pending sum. Neither changes a port or a register, only the gated clocks.
A lane clock schedule in the bench, with pulse counters bound to the clock
gate cell and to the SRAM model, caught both (commit d4ea4f6: ``lane 2
register clock pulsed while the engine is idle`` and ``lane 3 SRAM clock
stopped after 2034 pulses of the stream from cycle T + 518, expected
2035``). Sign-off's ``design`` check then failed the bench for reaching
inside the design (``bench/inside: 2 places where the bench reaches inside
the design``), which CI runs, so the schedule was taken out again at
commit d6911a0. No test at the ports or registers can see the two
mutants, and they stay listed.

The ``hrdata`` hold check goes beyond what the specification demands, and
we keep it on purpose. The interface defines ``hrdata`` only in the last
cycle of a transfer, so the check pins down the RTL's own quiet bus. A
change of that behaviour in the RTL needs the bench's rule changed with it.

Counts and coverage
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - All
     - Control
     - Lines
     - Branches
     - Commit
   * - First
     - 25 of 30
     - 13 of 20
     -
     -
     - 382fa1b
   * - With the new cases and reset checks
     - 29 of 30
     - 16 of 20
     - 855 of 860
     - 321 of 326
     - 35d28f2
   * - With the lane clock, ``hrdata`` and window-after-reset checks
     - 30 of 30
     - 19 of 20
     - 855 of 860
     - 321 of 326
     - d4ea4f6
   * - ``hrdata`` and window-after-reset checks, lane clocks taken out
     - 29 of 30
     - 18 of 20
     - 855 of 860
     - 321 of 326
     - d6911a0

The last row is ``signoff run signoff/bullace_acq.toml --only
bench,mutants,coverage`` on the committed bench. Coverage is 99.4% of lines
and 98.5% of branches, unchanged, because the new reset case reaches no line
or branch that was missed before. One further mutant of the draw (19) was
proved equivalent and replaced.

Gate-level runs and the bench rules
-----------------------------------

At commit d4ea4f6 the lane clock counters also failed sign-off's gate-level
check, which turns every kit cell into logic and so left no clock gate to
count (``found 0 register clock gates and 5 SRAMs in the lanes``). Commit
ada19a2 let the bench go on with the SRAM clocks alone there, and then the
``design`` check failed on the binds themselves, as above. Without them the
bench passes sign-off's ``design``, ``bench`` (11 of 11) and ``gatesim``
(14 of 14, on the signed-off layout) checks.

Bench time
----------

Every run passes in Verilator and in the four-state simulator. Timed alone
with ``/usr/bin/time`` on sign-off's ``-O1`` build, the seven runs took 59.9
s of CPU time together with the lane clock counters (wall time the same
within 0.05 s), against 54.1 s for the bench before them in the same
session. The machine was shared with layout and sign-off jobs at a load
average of 8 to 9 on 15 cores, and no idle figure was measured. The
sign-off bench check of the bench without the counters reported 47 s.

.. list-table::
   :header-rows: 1

   * - Run
     - CPU time
     - Before
   * - ``long``
     - 35.8 s
     - 31.4 s
   * - ``cases_b``
     - 14.0 s
     - 13.8 s
   * - ``cases_a``
     - 4.8 s
     - 3.9 s
   * - ``resets``
     - 2.9 s
     - 2.7 s
   * - ``backpressure``
     - 1.5 s
     - 1.4 s
   * - ``workload``
     - 0.7 s
     - 0.7 s
   * - ``bus``
     - 0.2 s
     - 0.2 s

No run alone reaches 40 s, but ``long`` comes within about 5 s of it. The
seven runs together are 7 to 14 s over the 40 s that sign-off allows for
all of them, which slows the mutation and gate-level checks that repeat
them. The earlier estimate of about 38 s on an idle machine was not
measured and is withdrawn.
