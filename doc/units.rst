Bullace-ACQ units
=================

This document fixes the signals between the units of ``bullace_acq`` and the
cycle in which each is valid. Unit names and their work follow the
specification. Every unit on ``clk_sample`` takes ``clk`` (the free-running
sample clock), ``rst_n`` (the synchronized sample reset, active low) and
``test_enable`` (``scan_en | scan_mode``, for its clock gates), and gates its
own clock with ``acq_clock_gate``. Data-path registers have no reset; control
registers have one.

Sample pipeline timing
----------------------

Let T be the cycle in which ``nb_start`` is 1 at the pins and is accepted,
and w = 0, 1, ... the words of the preamble, word w being at the pins in
cycle T + w. NW = ceil(508 x SYMBOLS / 5) words make up the preamble. Word w
has fold index w div 508 and word-in-fold t = w mod 508, and sample k of it
is the first write of its array entry in the fold when 5t + k < 508.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle of word w
   * - ``fe_sample`` at the pins
     - T + w
   * - ``acq_input`` first register (``nb_start``, ``nb_offset`` captured
       at the east pins by ``acq_control`` in the same edge)
     - T + w + 1
   * - ``acq_input`` second register, at the pre-summer input, with
       ``ps_valid``, ``ps_mask`` and ``ps_load`` from ``acq_control``
     - T + w + 2

``fe_agc_hold`` is registered in ``acq_input`` from ``ps_valid``, so it is 1
in cycles T + 3 to T + NW + 2.

acq_input
---------

Parameters: ``COPIES`` (4).

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``fe_sample[29:0]``
     - in
     - pins
   * - ``sample_word[COPIES-1:0][29:0]``
     - out
     - second-stage copies, copy c drives array entries 127c to 127c + 126
   * - ``agc_hold``, ``acquired``
     - in
     - from ``acq_control``, registered here into ``fe_agc_hold`` and
       ``fe_acquired``
   * - ``fe_agc_hold``, ``fe_acquired``
     - out
     - pins, reset to 0

acq_presum
----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``sample_word[3:0][29:0]``
     - in
     - from ``acq_input``
   * - ``ps_valid``
     - in
     - the word at the input is a preamble word
   * - ``ps_mask[4:0]``
     - in
     - sample k of the word is a preamble chip (all ones except in the last
       word)
   * - ``ps_load[4:0]``
     - in
     - sample k is the first write of its entry in this fold
   * - ``entry_i[507:0][5:0]``, ``entry_q[507:0][5:0]``
     - out
     - the array, entry j holding chip phase j

The one-hot chip-phase pointer has 508 bits and marks the phase of sample 0
of the word at the input. It advances by five (mod 508) after every cycle
with ``ps_valid`` and returns to phase 0 in every cycle without it. Entry j
is written by sample k when ``ps_valid`` is 1, pointer bit (j - k) mod 508
is set and ``ps_mask[k]`` is 1, with the sample's value if ``ps_load[k]``, else with its
sum. The entries are clock-gated in groups of four.

acq_ring
--------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``entry_i``, ``entry_q``
     - in
     - from ``acq_presum``
   * - ``ring_load``
     - in
     - copy the array into the ring at the end of this cycle
   * - ``ring_shift``
     - in
     - rotate at the end of this cycle: position j takes position j + 1
   * - ``tap_i[126:0][5:0]``, ``tap_q[126:0][5:0]``
     - out
     - ring positions 4i

After ``ring_load`` in cycle C the ring presents lag l in cycle C + 1 + l,
so that tap i holds F[(l + 4i) mod 508]. ``acq_control`` raises
``ring_shift`` in cycles C + 1 to C + 507 and the next ``ring_load`` no
earlier than C + 508. For a fold whose words end in cycle E at the
pre-summer input, ``ring_load`` comes in cycle E + 1 or later, and for a full
fold that is followed by another it is exactly E + 1, when the array still
holds the whole fold and the next fold's first loads are captured at the same
edge.

acq_code_tree
-------------

Parameter: ``LATENCY``, the number of pipeline stages, 4 (more stages only
delay the output). Each group keeps a registered copy of its own code
elements on the free clock.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``tap_i``, ``tap_q``
     - in
     - from ``acq_ring``
   * - ``tap_valid``, ``tap_lag[8:0]``, ``tap_first``, ``tap_last``,
       ``tap_symbols[2:0]``
     - in
     - from ``acq_control``, in the cycle in which the ring presents the lag:
       a lag is presented, its lag, it belongs to the first or the last
       fold, and the fold's symbol count s_f (1 to 5)
   * - ``code[253:0]``, ``code_sum[7:0]``, ``code_negatives[6:0]``
     - in
     - from ``acq_config``: the code, C signed, and the number of -1
       elements
   * - ``corr_valid``, ``corr_lag[8:0]``, ``corr_first``, ``corr_last``,
       ``corr_i[13:0]``, ``corr_q[13:0]``
     - out
     - LATENCY cycles after the taps: the sideband and R[l] (arithmetic,
       *Correlation*)

The top adds one register stage after the tree (``bc_*``), one copy for
each SRAM row, and each lane registers its inputs again. The top's parameter
``LANES_PER_ROW`` sets how many lanes a copy feeds (3 in the five-lane block,
4 in the derivative), and lane k takes copy k / ``LANES_PER_ROW``.

acq_lane
--------

Parameters: ``INDEX`` (k), ``LANES``, ``REGISTERED_READ``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``start``
     - in
     - pulse in the cycle after an accepted strobe: clear the peak, the
       blocks, SATURATED and ``done``. The offset o and the accumulator a
       are cleared by fold 0's first lag instead, so that a window read
       issued with the strobe still sees the old offset.
   * - ``abort``
     - in
     - pulse: stop all activity, ``done`` stays 0
   * - ``corr_shift[3:0]``, ``rate_base[27:0]``, ``rate_step[18:0]``,
       ``noise_min[15:0]``
     - in
     - from ``acq_config``, valid 8 cycles after ``start``; ``rate_base`` is
       2,540 x nb_offset (signed), ``rate_step`` is 1,270 x SPACING
   * - ``bc_valid``, ``bc_lag[8:0]``, ``bc_first``, ``bc_last``,
       ``bc_corr_i[13:0]``, ``bc_corr_q[13:0]``
     - in
     - the broadcast correlation stream
   * - ``fp_start``, ``fp_lane[3:0]``, ``fp_first_lag[8:0]``,
       ``fp_count[8:0]``, ``fp_threshold[39:0]``
     - in
     - first-path command from ``acq_detect`` (behind compare stages, the
       group's registered copy); only lane ``fp_lane`` acts
   * - ``rd_req``, ``rd_lane[3:0]``, ``rd_lag[8:0]``
     - in
     - window read from ``acq_cdc`` (behind compare stages, the group's
       registered copy), only while idle; only lane ``rd_lane`` acts
   * - ``done``
     - out
     - level: the last fold has passed the magnitude pipeline and the
       results below are final, until the next ``start`` or ``abort``
   * - ``peak_mag[31:0]``, ``peak_lag[8:0]``, ``noise_floor[31:0]``,
       ``saturated``, ``offset[8:0]``
     - out
     - the lane's results (floor after the clamp), held until ``start``
   * - ``fp_done``, ``fp_lag[8:0]``
     - out
     - pulse when the first-path pass ends, with the first lag that passed
       (or the last lag tested if none did); 0 from other lanes
   * - ``rd_valid``, ``rd_data[31:0]``
     - out
     - pulse 4 cycles after ``rd_req`` with {BI, BQ} at (rd_lag + o) mod 508;
       0 from other lanes, so the top ORs the lanes. Two ``rd_req`` pulses
       are at least two cycles apart.

``acq_lane`` instantiates ``acq_sram`` and two clock gates, one for its
registers and one for the macro's clocks and read latches.

The macro takes the read address and ``csb1`` at the edge that ends the
cycle in which the lane forms them from its input and pipeline registers,
and its clock leads the lane's. With ``REGISTERED_READ`` at 0 (the
five-lane block) the address, its sum with the offset modulo 508 and the
compares with the two pending writes all lie in that path. With 1 (the
twelve-lane derivative, set by the top's parameter of the same name) the
lane forms the same address and read enable one cycle early, from the D
inputs of the registers that they depend on (``bc_*`` in place of the input
registers, the next offset, service lag and first-path state, and the
current read address and stage address in place of the pending writes),
and two registers beside the macro, ``g_registered_read.read_address_q``
and ``read_enable_q``, hold them through their own cycle. Every register
that the address and the enable depend on runs on the lane's gated clock,
as these two do, so a cycle in which that clock stays off changes neither.
The macro then sees the same address and enable at the same edge; only
wire lies between the registers and its pins, and the clock lead can grow
until the read through the latches has what it needs. Results and latency
are the same. The write port is unchanged.

acq_channel
-----------

Parameters: ``LANES``, the number of lanes in its group, and ``FIRST_LANE``,
the index of the first of them.

The top's parameter ``GROUP_LANES`` splits the lanes into groups of that
many, lanes 0 to ``GROUP_LANES`` - 1 forming group 0 and so on, and gives
group j its own compare stage ``g_channel[j].u_channel``. The detector then
compares one word per group instead of one per lane.

In the twelve-lane derivative ``bullace_acq_l12`` ``GROUP_LANES`` is 4, so
the groups are the SRAM rows S, M and N, the same lanes that the broadcast
copies ``g_row[0]`` to ``g_row[2]`` feed. Stage j is placed in the middle of
row j and takes its four lanes' results there, and only its word travels on
to the detector.

The stage registers its lanes' results and compares them in a tree of
registered levels that follows the detector's rule. Every node passes on the
whole word of its winner together with the winner's lane index, and the
right input, which holds the higher lanes, wins only on a strictly larger
peak. With one capture level and ceil(log2 ``LANES``) compare levels the
stage is D cycles deep, 3 for a group of four.

The group's done flags are ANDed and pass a chain of D registers that
``start`` and ``abort`` clear. The top gives the chain's output to
``acq_control`` in place of the flag of every lane in the group, so the
control sees the group done in the same cycle as the group's word reaches
the output, and never starts the detector on a word that is still in the
tree. The group's first-path and window answers are ORed and registered, so
they reach the detector and ``acq_cdc`` one cycle after the lane gave them.
``lane_offset`` bypasses the stage.

The commands to the lanes pass the stage as well. The detector sits at the
east end of channel C1, and row N's lanes are about 2.5 mm away, so a
command that went straight to the lanes would have to reach each lane's
clock-gate enable within the cycle. The stage registers the first-path
command and the window read once, and the group's lanes take these copies.
The lanes then act one cycle late, so the first-path answer reaches the
detector two cycles and the window answer reaches ``acq_cdc`` two cycles
later than in the five-lane block. Neither unit counts cycles while it
waits, and a read seen while idle still ends long before the first
broadcast lag of an acquisition that starts in the same cycle. A first-path
command in the cycle of ``abort`` is dropped, because the lanes see
``abort`` one cycle ahead of the copy.

The command registers run on the free clock, since a gate opened by
``fp_start`` or ``rd_req`` would put the long wire back on a clock-gate
enable. Only the two flags are reset. The fields are plain copies, which is
enough because the detector holds its fields from before ``fp_start`` until
the next acquisition and ``acq_cdc`` changes ``rd_lane`` and ``rd_lag`` only
with ``rd_req``.

``start`` and ``abort`` go to the lanes directly. A lane accepts the
broadcast stream from the cycle after ``start`` until ``abort``, and the
broadcast copy ``g_row[j]`` is not delayed, so a registered ``abort`` would
let one more lag of an aborted stream into the lane (at a fold boundary it
moves the offset that later window reads use). A registered ``start`` is
harmless in a normal acquisition, whose first lag arrives more than 100
cycles later, but when ``abort`` is followed within three cycles by a new
``start`` it changes how many lags of the aborted stream the lane takes.

Apart from the command registers the stage has one clock gate, open on
``start`` and ``abort``, while the group is done and the chain is still
filling, and while answers pass. The chain and the answer flags are reset,
and the data registers are not.

When ``LANES`` is not a multiple of ``GROUP_LANES`` the last group takes the
lanes that remain. Its tree may then be shallower and its flag come earlier,
which does no harm because the control waits for every flag. With
``GROUP_LANES`` 0 (the five-lane block) no stage is built and the detector
reads the lanes directly. Elaboration stops with an error when the lanes
would form fewer than two groups.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``start``, ``abort``
     - in
     - from ``acq_control``, clear the chain, and ``abort`` drops a
       first-path command in the same cycle
   * - ``lane_done``, ``peak_mag``, ``peak_lag``, ``noise_floor``,
       ``saturated``, ``fp_done``, ``fp_lag``, ``rd_valid``, ``rd_data``
     - in
     - the outputs of the group's lanes, packed ``[LANES-1:0]``, lane
       ``FIRST_LANE`` first
   * - ``channel_done``
     - out
     - level, 1 from D cycles after the last lane of the group is done until
       ``start`` or ``abort``, while the word below is final
   * - ``channel_peak[31:0]``, ``channel_lag[8:0]``, ``channel_floor[31:0]``,
       ``channel_saturated``, ``channel_lane[3:0]``
     - out
     - the best lane's results and its index in the top (``FIRST_LANE`` to
       ``FIRST_LANE + LANES - 1``), held while ``channel_done``
   * - ``channel_fp_done``, ``channel_fp_lag[8:0]``
     - out
     - the commanded lane's first-path answer, one cycle after the lane gave
       it, 0 otherwise
   * - ``channel_rd_valid``, ``channel_rd_data[31:0]``
     - out
     - the read lane's window answer, one cycle after the lane gave it (6
       cycles after ``rd_req``), 0 otherwise
   * - ``fp_start``, ``fp_lane[3:0]``, ``fp_first_lag[8:0]``,
       ``fp_count[8:0]``, ``fp_threshold[39:0]``
     - in
     - first-path command from ``acq_detect``
   * - ``rd_req``, ``rd_lane[3:0]``, ``rd_lag[8:0]``
     - in
     - window read from ``acq_cdc``
   * - ``lane_fp_start``, ``lane_fp_lane[3:0]``, ``lane_fp_first_lag[8:0]``,
       ``lane_fp_count[8:0]``, ``lane_fp_threshold[39:0]``
     - out
     - the first-path command to the group's lanes, one cycle after
       ``fp_start``
   * - ``lane_rd_req``, ``lane_rd_lane[3:0]``, ``lane_rd_lag[8:0]``
     - out
     - the window read to the group's lanes, one cycle after ``rd_req``

acq_detect
----------

Parameters: ``LANES``, the number of words compared, and ``GROUP_WORDS``.
The five-lane block compares its five lanes, and a word's position is its
lane. Behind compare stages the words are the groups' words in order, so
``LANES`` is the number of groups and ``GROUP_WORDS`` is 1. Each word then
brings its lane in ``word_lane``, and the winning word's lane gives
``fp_lane`` and the result's LANE field. Every lane of a group has a lower
index than the lanes of the next group, so the detector's own tie rule
still gives the lowest lane of the largest peak. For example, when lanes 6
and 9 tie with the largest peak, stage 1 passes lane 6, stage 2 passes lane
9, and the detector keeps word 1, which names lane 6.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``start``
     - in
     - pulse: every lane is ``done``
   * - ``abort``
     - in
     - pulse: drop the search and any held result
   * - ``detect_min[31:0]``, ``threshold_scale[7:0]``, ``fp_window[7:0]``
     - in
     - from ``acq_config``
   * - per-word ``peak_mag``, ``peak_lag``, ``noise_floor``, ``saturated``
     - in
     - from the lanes or the compare stages, packed ``[LANES-1:0]``
   * - ``word_lane[LANES-1:0][3:0]``
     - in
     - the lane of each word, captured with it. Unused without
       ``GROUP_WORDS`` (the five-lane top ties it to 0).
   * - ``fp_*`` command
     - out
     - to the lanes, ``fp_count`` = FP_WINDOW + 1, ``fp_first_lag`` =
       (Lp - FP_WINDOW) mod 508
   * - ``fp_done[LANES-1:0]``, ``fp_lag[LANES-1:0][8:0]``
     - in
     - from the lanes or the compare stages, one per word, ORed in the
       detector
   * - ``result_valid``, ``result_ready``, ``result_data[63:0]``,
       ``result_noise[31:0]``
     - out, in, out, out
     - the result word without SEQUENCE (bits [31:24] are 0) and the best
       lane's floor, held while ``result_valid`` and not ``result_ready``
   * - ``holding``
     - out
     - a search is running or a result is held

acq_result
----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``in_valid``, ``in_ready``, ``in_data[63:0]``, ``in_noise[31:0]``
     - in, out, in, in
     - from ``acq_detect``; ``in_ready`` is 1 while the slot is empty. The
       best lane's floor is kept with the word as ``res_noise`` for the
       status copy.
   * - ``res_valid``, ``res_data[63:0]``, ``res_ready``
     - pins
     - the slot, reset empty
   * - ``loaded``
     - out
     - pulse in the cycle after a word was loaded, with ``res_data`` then
       holding it (SEQUENCE filled in)

acq_control
-----------

Holds the ``nb_start`` and ``nb_offset`` pin registers, the word, symbol and
fold counters, the state (idle, folding, final pass, detecting, holding) and
the ``acquired`` flag. It drives ``ps_*``, ``ring_*`` and ``tap_*`` as
above, ``start`` (with ``take`` to ``acq_config``), ``abort`` (the
synchronized enable fell while busy), the detector's ``start`` once every
lane is done, ``agc_hold`` and ``acquired`` to ``acq_input``, and ``busy``
to ``acq_cdc`` (state not idle, or ``holding``).

acq_config
----------

Takes the fabric register outputs (quasi-static, because writes are refused
while the engine is enabled) and ``nb_offset_q`` from ``acq_control``,
copies them on ``take``, gives the copied SYMBOLS back to ``acq_control``,
and derives ``code_sum``, ``code_negatives``, ``rate_base`` and
``rate_step`` within 8 cycles.

Fabric register outputs: ``cfg_symbols[12:0]``, ``cfg_spacing[7:0]``,
``cfg_corr_shift[3:0]``, ``cfg_threshold_scale[7:0]``,
``cfg_detect_min[31:0]``, ``cfg_fp_window[7:0]``, ``cfg_noise_min[15:0]``,
``cfg_code[253:0]`` and ``ctrl_enable``.

acq_cdc
-------

Parameter: ``LANES``. It holds every synchronizer except those of
``rst_sample_n``, which are in the top: a reset synchronizer in each domain,
and in the fabric domain two more flops behind it. No reset of one domain
clears a register of the other. A fabric reset reaches the sample side only
as ``ctrl_enable`` and the window request falling. The sample side answers a
lane read whose request fell before its answer came to nobody, and takes a
new request only once that read has ended. The fabric side takes result
toggles, and sends window requests, only four cycles clear of either reset,
because a reset can leave a change in the toggle or acknowledge
synchronizers that belongs to no result or read.

.. list-table::
   :header-rows: 1

   * - Signal
     - Side
     - Meaning
   * - ``ctrl_enable`` in, ``enable_sync`` out
     - fabric to sample
     - the engine enable
   * - ``busy`` in, ``status_running``, ``status_busy`` out
     - sample to fabric
     - ``status_running`` is ``enable_sync`` synchronized back
   * - ``result_loaded``, ``result_word[63:0]``, ``result_noise[31:0]``,
       ``lane_offset[LANES-1:0][8:0]`` in
     - sample
     - captured into held registers when ``result_loaded``, then a toggle
       crosses
   * - ``status_update`` pulse, ``status_word``, ``status_noise``,
       ``status_offset`` out
     - fabric
     - the held registers, taken after the toggle arrives
   * - ``win_start``, ``win_lane[3:0]``, ``win_lag[8:0]`` in,
       ``win_done``, ``win_error``, ``win_data[31:0]`` out
     - fabric
     - a window read and its end (interface, *Accumulator window*)
   * - ``rd_req``, ``rd_lane``, ``rd_lag`` out, ``rd_valid``,
       ``rd_data[31:0]`` in
     - sample
     - the read issued to the lanes
   * - ``sample_in_reset``
     - fabric
     - from the top's synchronizer of ``rst_sample_n``
   * - ``rst_sample_n``
     - sample
     - the synchronized sample reset, which resets the sample side of every
       crossing

acq_regs and acq_ahb
--------------------

``acq_ahb`` holds the bus protocol, the registered outputs and the wait
states. In the first data-phase cycle it passes one access to ``acq_regs``
(``access``, ``address[15:0]``, ``write``, ``write_data``, ``size_ok``),
which answers in the same cycle with ``error`` and ``read_data``, or asks
for a window read (``window``), which ``acq_ahb`` runs through ``acq_cdc``.
``acq_regs`` holds the registers, their reset values and the refusal rules.
