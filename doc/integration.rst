Bullace-ACQ integration notes
=============================

Bullace-ACQ is one flat hardened block, ``bullace_acq``, on sky130hd. This
note gives what chip integration needs beyond the ports and registers of
*Bullace-ACQ interface*.

Placement in the chip
---------------------

The block is a rectangle of about 1.5:1 (the run records give the frozen
outline). Its ports sit on the edges that face their partners:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West, at the height of channel C1
     - ``fe_sample``, ``fe_agc_hold``, ``fe_acquired``, ``clk_sample``,
       ``rst_sample_n``
   * - East, at the height of channel C1
     - ``nb_start``, ``nb_offset``, ``res_valid``, ``res_data``,
       ``res_ready``
   * - North, west end
     - the AHB-Lite ports, ``clk_fabric``, ``rst_fabric_n``
   * - South
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``

The front-end retiming flops sit in the analog corner about 2 mm from the
west edge, which is why ``fe_*`` carry 6.5 ns of outside delay. The block's
own budget for them is 3.2 ns, and its first and last registers sit at the
pins.

Supplies and grid
-----------------

Cells and SRAMs share one supply pair (VPWR/VGND, the SRAMs' vccd1/vssd1).
The block routes signals on met1 to met4 and builds its grid on met4 and
met5. Its met5 straps are 3.2 um wide, VDD and VSS alternately, each net
every 180 um. That is the chip's met5 pitch as we assume it, and the chip's
straps must land on ours. The block is fed from met5 only.

The static drop limit of 3% per rail is shared between the chip and the
block, since their drops add. The block's share is what its sign-off
reports from the met5 straps down to the cells, with 8 mW counted for each
SRAM. That SRAM figure rests on the typical-only model and is an estimate.

Clocks and resets
-----------------

``clk_sample`` (99.84 MHz) and ``clk_fabric`` (50 MHz) are independent and
may have any phase. The block holds its own synchronizers for every
crossing. ``rst_sample_n`` may be asserted at any time. ``rst_fabric_n`` must
be released in step with ``clk_fabric``, as the AHB system does for every
slave, because the block uses it directly. In scan shift both clocks run at
25 MHz.

Timing views
------------

The hand-off includes a Liberty timing model per corner written from the
routed block, each in a session with only that corner loaded, and the
extracted parasitics. The SRAM figures inside them are estimates, because
the macro has only a typical view, derated by 10%.

Test
----

``scan_mode`` bypasses the sample-domain reset synchronizer, opens every
clock gate and deselects every SRAM. ``scan_en`` selects shift. Chains 0 to
14 are clocked by ``clk_sample`` and chain 15 by ``clk_fabric``. The SRAMs
and their read latches are not scanned.
