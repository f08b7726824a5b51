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

.. list-table::
   :header-rows: 1

   * - Run
     - All
     - Control
     - Commit
   * - First
     - 25 of 30
     - 13 of 20
     - 382fa1b
   * - With the new cases and reset checks
     - 29 of 30
     - 16 of 20
     - 35d28f2

The survivors of the first run showed what the bench never did: no case had
lane 2 or lane 3 as the best lane, so their SATURATED flag, noise floor and
first-path pass were never reported; every code had +1 at element 9, so a
miscount of the -1 elements there changed nothing; ``scan_mode`` was never
1, so the reset bypass was untested; and no sample reset fell while a short
last fold waited for the ring. The cases ``lane2`` (negated m-sequence, lane
2 best, a first path before the peak) and ``lane3`` (lane 3 best) and three
reset checks (in scan mode, while a short last fold waits, and with
``clk_sample`` stopped) caught mutants 2, 7, 15, 18, 94, 99 and 101.

Five survivors remain, each without an observable effect that the interface
defines: a lane clock gate forced on (power only), a fold boundary taken
while the lane clock runs with the lag held at 0 (only on a window read after
a sample reset and before any acquisition), the window answer captured in
every cycle of the read (the lanes drive 0 until their answer), ``hrdata``
loaded during window wait states (while ``hreadyout`` is 0), and one lane
clock pulse dropped after a stream ends.

Coverage on the same commit: 99.4% of lines (855 of 860) and 98.5% of
branches (321 of 326).

The bench's runs took 72 to 85 s on the loaded machine during these runs,
against about 35 s when idle, which slows the mutation run (1,107 s).
