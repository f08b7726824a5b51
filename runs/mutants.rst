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
read (100) and one SRAM clock pulse dropped after a stream ends (102). Four of them change
something that the bench can see, at a port or on a lane clock, and now
have checks of their own:

- The lane clock schedule (*Bullace-ACQ verification*, *Lane clocks*). A
  counter bound to every SRAM macro and to the clock gate cells counts each
  lane's pulses, and every run of pulses must be a start pulse, the stream,
  the first-path pass or a window read, of exactly its length. Mutant 20
  fails at once, because lane 2's register clock runs from reset on, and
  mutant 102 fails at the end of the first acquisition, because lane 3's
  SRAM clock stops one pulse early.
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
   * - 20
     - ``rtl/acq_lane.sv:514``, lane 2's ``lane_enable`` with ``start``
       stuck at 1
     - ``bus`` (and every run)
     - ``lane 2 register clock pulsed while the engine is idle``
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
   * - 102
     - ``rtl/acq_lane.sv:346``, lane 3's ``held_stream`` with ``~abort``
       inverted
     - ``bus``
     - ``lane 3 SRAM clock stopped after 2034 pulses of the stream from
       cycle T + 518, expected 2035``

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

Two of the new checks go beyond what the specification demands, and we keep
them on purpose. The interface defines ``hrdata`` only in the last cycle of
a transfer, so the hold check pins down the RTL's own quiet bus. The SRAM
clock's last pulse of a stream comes after the last write, while the lane
still holds its older pending sum. No access needs it, so mutant 102 costs
nothing but one pulse. The bench keeps it in the schedule so that any change
to the gating shows. A change of either behaviour in the RTL needs the
bench's rule changed with it.

The checks that no mutant of this draw reaches were seen to fail on a copy
of the bench that forces a lane's clock gate enable (a spoiled design), each
on ``workload`` or ``resets``:

.. list-table::
   :header-rows: 1

   * - Spoiled
     - First failure
   * - Lane 0's SRAM enable held 3 cycles past the first-path pass
     - ``lane 0 SRAM clock ran past the 66 pulses of the first-path pass
       from cycle T + 7138``
   * - Lane 0's register enable dropped for 2 cycles of a window read
     - ``lane 0 register clock stopped after 2 pulses of the window read
       from cycle T + 7299, expected 5``
   * - Lane 1's register enable held on after the bench aborts an
       acquisition
     - ``lane 1 register clock still running 1 cycles after the abort``
   * - Lane 4's register enable dropped in the cycle before its first lag
     - ``lane 4 register clock pulsed in cycle T + 518, where it must be
       stopped``
   * - The counters find no lane (their path match spoiled)
     - ``found 0 register clock gates and 0 SRAMs in the lanes, expected 5
       of each``

The same copy without a force passes.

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

The last row is ``signoff run signoff/bullace_acq.toml --only
bench,mutants,coverage`` on the committed bench. Coverage is 99.4% of lines
and 98.5% of branches, unchanged, because the new reset case reaches no line
or branch that was missed before. One further mutant of the draw (19) was
proved equivalent and replaced.

Gate-level runs and the bench rules
-----------------------------------

The lane clock counters are bound to the kit's clock gate cell and to the
SRAM model. Sign-off's gate-level check flattens the netlist and turns every
kit cell into logic, so at commit d4ea4f6 it found no register clock gate
and failed all 14 of its items with ``found 0 register clock gates and 5
SRAMs in the lanes``. From commit ada19a2 the bench accepts a model with no
clock gate cells, prints ``register clocks not watched: the model has no
clock gate cells`` and checks the schedule on the SRAM clocks alone. With
it the bench and gate-level checks pass on the signed-off layout (11 of 11
and 14 of 14 items).

The sign-off command's notes on benches say that a bench does not reach
inside the design. The binds attach counters to cells inside it, which the
command's checks accepted, but which that rule does not allow for. This is
a weakness of the new checks and stays listed here. Without the binds the
lane clocks cannot be seen at the ports, and mutants 20 and 102 would
survive again.

Bench time
----------

Every run passes in Verilator and in the four-state simulator. Timed alone
with ``/usr/bin/time`` on sign-off's ``-O1`` build, the seven runs took 59.9
s of CPU time together (wall time the same within 0.05 s), against 54.1 s
for the bench before this change in the same session. The machine was
shared with layout and sign-off jobs at a load average of 8 to 9 on 15
cores, and no idle figure was measured. The sign-off bench check itself
reported 56 s at about the same load.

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

No run alone reaches 40 s, but ``long`` comes within 4.2 s of it. The seven
runs together are about 20 s (50%) over the 40 s that sign-off allows for
all of them, which slows the mutation and gate-level checks that repeat
them. The earlier estimate of about 38 s on an idle machine was not
measured and is withdrawn.

Not checked
-----------

The gate-level runs of sign-off were not run with the new bench. On the
routed netlist the layout has resized some register clock gates to cells
that the RTL does not use, and those lanes' register clocks go unwatched
there, while every SRAM clock is still checked.
