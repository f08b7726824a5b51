Bullace-ACQ interface
=====================

This document gives what is seen at the ports and in the registers of
``bullace_acq``, fully enough to build a testbench from. The data path and
its arithmetic are defined in the specification (sections *Data path* and
*Arithmetic*); here they appear only as results.

Ports
-----

Every port is a scalar or a packed vector. Inputs are sampled on the rising
edge of the clock in the *Clock* column, and outputs change only after that
edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_sample``
     - in
     - 1
     -
     - Sample clock, 99.84 MHz (chip rate over five)
   * - ``rst_sample_n``
     - in
     - 1
     - async
     - Sample-domain reset, active low, asserted asynchronously and released
       through a two-flop reset synchronizer. The fabric domain catches it in
       a reset synchronizer of its own and passes that through two more flops.
   * - ``fe_sample``
     - in
     - 30
     - ``clk_sample``
     - Five complex samples a cycle. Sample k is bits [6k+5:6k], I in
       [6k+5:6k+3] and Q in [6k+2:6k], each a 3-bit two's complement code.
       Sample 0 is the earliest chip.
   * - ``fe_agc_hold``
     - out
     - 1
     - ``clk_sample``
     - Asks the front end to hold its gain while the preamble is taken
   * - ``fe_acquired``
     - out
     - 1
     - ``clk_sample``
     - The last acquisition detected a preamble
   * - ``nb_start``
     - in
     - 1
     - ``clk_sample``
     - Start strobe from the narrowband modem, one cycle wide
   * - ``nb_offset``
     - in
     - 16
     - ``clk_sample``
     - Coarse clock offset estimate, signed, in units of 0.01 ppm, taken in
       the cycle of ``nb_start``
   * - ``res_valid``
     - out
     - 1
     - ``clk_sample``
     - Result link valid
   * - ``res_data``
     - out
     - 64
     - ``clk_sample``
     - Result word, see *Result word*
   * - ``res_ready``
     - in
     - 1
     - ``clk_sample``
     - Result link ready
   * - ``clk_fabric``
     - in
     - 1
     -
     - Fabric clock, 50 MHz, asynchronous to ``clk_sample``
   * - ``rst_fabric_n``
     - in
     - 1
     - ``clk_fabric``
     - Fabric reset, active low. The system releases it in step with
       ``clk_fabric``, so it is used directly.
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 56
     - ``clk_fabric``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - 34
     - ``clk_fabric``
     - AHB-Lite slave outputs, each driven by a register
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - both
     - Test mode. Bypasses the sample-domain reset synchronizer, holds every
       SRAM deselected and opens every clock gate.
   * - ``scan_in[15:0]``
     - in
     - 16
     - both
     - Scan chain inputs. Chains 0 to 14 are on ``clk_sample`` and chain 15
       on ``clk_fabric``.
   * - ``scan_out[15:0]``
     - out
     - 16
     - both
     - Scan chain outputs. They are 0 in the RTL, before the chains are
       stitched.

In functional mode ``scan_en`` and ``scan_mode`` must be 0.

Sample coding
-------------

The front end's converter has no zero level. Code n (-4 to 3) stands for the
value n + 1/2 converter steps, so that the codes cover -3.5 to +3.5 steps
symmetrically. The folding adds codes as integers, and the correlation adds
back the missing half step of every sample (specification, *Arithmetic*),
so zero-mean input gives zero-mean correlations.

Acquisition
-----------

An acquisition starts when ``nb_start`` is 1 in a cycle in which the engine
is enabled and idle (STATUS.RUNNING is 1 and STATUS.BUSY is 0 as the sample
domain sees them). Sample 0 of the ``fe_sample`` word in that same cycle is
the first chip of the preamble, and ``nb_offset`` is taken in that cycle. The
preamble is SYMBOLS symbols of 508 chips, so it ends with chip 508 x SYMBOLS
- 1. The word that holds this chip is the last preamble word. Samples after
it in that word are ignored.

A strobe in any other cycle is ignored: while disabled, while busy (an
acquisition is running or its result is still waiting for the result slot)
and during a sample-domain reset. ``nb_start`` is ignored at the first four
rising edges of ``clk_sample`` after ``rst_sample_n`` rises and taken from
the fifth. A strobe is never queued.

The configuration registers are copied into the sample domain in the cycle
that starts the acquisition, and the copy is used until its result is
produced. The sample domain copies them from a held copy in the fabric,
which follows the registers only while the enable sent to the sample domain
is low and has been for four ``clk_fabric`` cycles clear of the fabric
reset. Writes to the registers are refused while the engine is enabled, so
an acquisition that runs to its result uses the registers as they stood when
ENABLE was set.

``fe_agc_hold`` follows the preamble words three cycles late: with T the
cycle of the accepted strobe and NW = ceil(508 x SYMBOLS / 5) the number of
preamble words, it is 1 in cycles T + 3 to T + NW + 2 and 0 otherwise.

When the engine finishes, it produces one result. The result is loaded into
the result slot (``res_valid`` rises) at most 1,600 cycles after the cycle
that carried the last preamble word. If the slot is still full, the engine
keeps the result, stays busy, and loads it in the cycle after the slot's word
is taken, so ``res_valid`` rises again two cycles after the transfer.
``fe_acquired`` rises two cycles after ``res_valid`` rises with a result
whose DETECTED bit is 1. It falls in cycle T + 3 of the next accepted strobe,
as ``fe_agc_hold`` rises, and at once in a sample-domain reset.

Clearing CTRL.ENABLE aborts a running acquisition within four ``clk_sample``
cycles of the enable reaching the sample domain through its synchronizer.
An aborted acquisition produces no result, and ``fe_agc_hold`` falls. A
result already in the slot is not affected. A finished result that waits for
a full slot is dropped as well.

Drift lanes
-----------

The design has LANES drift lanes (a build parameter, read in INFO). Lane k
(0 to LANES-1) hypothesizes the clock offset

    r_k = nb_offset + (2k - (LANES - 1)) x SPACING / 2

in units of 0.01 ppm, so that the lanes sit SPACING apart, centred on the
modem's estimate. A positive offset means that the preamble's code phase
moves to larger lags during the preamble. Lane k shifts its accumulation by
one chip whenever the drift that it predicts crosses half a chip from its
last shift, at fold boundaries only (specification, *Drift lanes*). Its final
offset o_k (0 to 507) is reported in LANE_OFFSET.

Every position reported (PEAK_LAG, FIRST_PATH and the window index) is a lag
as it stands at the end of the preamble: lag l means that the code period
starts at chip phase l of the final fold.

Result word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [8:0]
     - FIRST_PATH
     - Lag of the first path (0 to 507)
   * - [17:9]
     - PEAK_LAG
     - Lag of the best lane's peak (0 to 507)
   * - [21:18]
     - LANE
     - Best lane, the one with the largest peak (lowest index on a tie)
   * - [22]
     - DETECTED
     - The peak is above DETECT_MIN and above the scaled noise floor
   * - [23]
     - SATURATED
     - A partial sum of the best lane saturated during this acquisition
   * - [31:24]
     - SEQUENCE
     - Count of results since the sample-domain reset, modulo 256. The first
       result has SEQUENCE 1.
   * - [63:32]
     - PEAK_MAG
     - The best lane's peak magnitude, I^2 + Q^2 of its partial sum

The peak of a lane is the largest magnitude over lags 0 to 507, at the lowest
lag on a tie. The noise floor of a lane is the smallest of its fifteen sums of
magnitudes over lags 32b to 32b+31 (b = 0 to 14), shifted right by five, and
raised to max(NOISE_MIN, 1) if it is smaller. The threshold test of a
magnitude m is 16 x m > floor x THRESHOLD_SCALE, strictly.

DETECTED is 1 when PEAK_MAG > DETECT_MIN and PEAK_MAG passes the threshold
test. When DETECTED is 1, the best lane tests the lags PEAK_LAG - FP_WINDOW,
..., PEAK_LAG - 1, PEAK_LAG (modulo 508), earliest first, and FIRST_PATH is
the first that passes the threshold test. The peak itself passes, so a first
path is always found. When DETECTED is 0, FIRST_PATH equals PEAK_LAG.

Result link
-----------

``res_valid`` and ``res_data`` form a single-slot register at the east pins,
with the usual valid/ready rules: a word is transferred in a cycle in which
both ``res_valid`` and ``res_ready`` are 1, and ``res_data`` is held while
``res_valid`` is 1 and the word has not been transferred. ``res_ready`` may
be high or low at any time, and ``res_valid`` does not wait for it.

Only a sample-domain reset empties the slot without a transfer. A fabric-domain
reset, or clearing CTRL.ENABLE, leaves an offered word valid and unchanged
until it is transferred. Results are offered in the order of their
acquisitions, the next no earlier than the cycle after the previous transfer.

AHB-Lite slave
--------------

The slave decodes a 64 KB region with haddr[15:0]. Every transfer that it
accepts has at least one wait state: hreadyout is 0 in the first cycle of the
data phase and the response comes in a later cycle. Write data is taken from
hwdata in the first cycle of the data phase. An ERROR response is the usual
two cycles, hresp 1 with hreadyout 0, then hresp 1 with hreadyout 1. Outside
a data phase hreadyout is 1 and hresp is 0. IDLE and BUSY transfers get a
zero-wait OKAY.

A transfer gets ERROR when it is not a 32-bit access (hsize other than 2), is
not word aligned, or names an address that is not in the register map, a
lane at or above LANES, or a lag above 507. Writes to read-only registers and
to the accumulator window get ERROR. A refused write changes nothing. Bits
that a register does not define read as 0 and are ignored on a write.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - CTRL
     - rw
     - 0
     - [0] ENABLE
   * - 0x0004
     - STATUS
     - ro
     - 0
     - [0] RUNNING, [1] BUSY, [2] SAMPLE_RESET, [3] DETECTED,
       [15:8] SEQUENCE
   * - 0x0008
     - SYMBOLS
     - cfg
     - 64
     - [12:0] preamble length in symbols, 16 to 4,096
   * - 0x000C
     - SPACING
     - cfg
     - 40
     - [7:0] lane spacing in 0.01 ppm
   * - 0x0010
     - CORR_SHIFT
     - cfg
     - 2
     - [3:0] correlation scaling, see the specification
   * - 0x0014
     - THRESHOLD_SCALE
     - cfg
     - 192
     - [7:0] threshold over noise floor, in 1/16 (192 is 12.0)
   * - 0x0018
     - DETECT_MIN
     - cfg
     - 256
     - [31:0] least peak magnitude for a detection
   * - 0x001C
     - FP_WINDOW
     - cfg
     - 64
     - [7:0] lags searched before the peak for the first path
   * - 0x0020
     - NOISE_MIN
     - cfg
     - 1
     - [15:0] least noise floor; 0 acts as 1
   * - 0x0024
     - INFO
     - ro
     - LANES
     - [3:0] LANES
   * - 0x0040
     - RESULT_LO
     - ro
     - 0
     - Bits [31:0] of the last result word
   * - 0x0044
     - RESULT_HI
     - ro
     - 0
     - Bits [63:32] of the last result word
   * - 0x0048
     - NOISE_FLOOR
     - ro
     - 0
     - The best lane's noise floor in the last result, after the clamp
   * - 0x0080 + 4k
     - LANE_OFFSET k
     - ro
     - 0
     - [8:0] lane k's final offset o_k in the last result
   * - 0x0100 + 4w
     - CODE w (w = 0 to 7)
     - cfg
     - 0
     - Code elements 16w to 16w+15, element i in bits [2(i mod 16)+1 :
       2(i mod 16)]: 00 is 0, 01 is +1, 11 is -1, 10 is 0. Element 127 does
       not exist: bits [31:30] of CODE 7 read as 0. CODE reads back as
       written.
   * - 0x8000 + 0x800k + 4l
     - WINDOW k, l
     - ro
     - 
     - Lane k's partial sum at lag l (0 to 507) of the last acquisition:
       [31:16] I, [15:0] Q, each signed

STATUS.RUNNING is the sample domain's enable as it reports it back,
STATUS.BUSY its busy flag, and STATUS.SAMPLE_RESET is 1 while the sample
domain is in reset as the fabric sees it. It rises at the second
``clk_fabric`` edge after ``rst_sample_n`` falls, even after a pulse shorter
than a cycle, and falls at the fourth edge after it rises, each time or one
edge later where a synchronizer flop resolves late.
DETECTED, SEQUENCE, RESULT_LO, RESULT_HI, NOISE_FLOOR and LANE_OFFSET are
updated together, within six ``clk_fabric`` cycles after ``res_valid`` rises
with the result. RUNNING and BUSY pass through
two-flop synchronizers and lag the sample domain by up to three
``clk_fabric`` cycles.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

A write to a register marked cfg is refused with ERROR while CTRL.ENABLE is 1
or STATUS.RUNNING is 1. A write of SYMBOLS whose bits [12:0] lie outside
16 to 4,096 is refused with ERROR (higher bits are ignored, as in every
register). A CTRL write with bit 0 at 1 is refused with ERROR while
STATUS.SAMPLE_RESET is 1, and every other CTRL write is accepted. Because the
response comes after the write data, the decision for a write always sees the
effect of every earlier write, so the order of a configuration write and an
ENABLE change is exactly the bus order.

The fabric sends ENABLE to the sample domain from a register of its own. It
rises at the first ``clk_fabric`` edge after CTRL.ENABLE is set, but no
earlier than the fifth edge after it last fell or after ``rst_fabric_n``
rose, and falls at the first edge after CTRL.ENABLE is cleared, or at once
with ``rst_fabric_n``.

Accumulator window
~~~~~~~~~~~~~~~~~~

A read of the window asks the sample domain for one word through a
four-phase request and acknowledge handshake that holds the lane and lag.
The sample domain answers every request within eight ``clk_sample`` cycles
of seeing it: with the word when the engine is idle, and with a busy flag
while an acquisition runs. The slave ends the transfer once the acknowledge has risen and fallen
again, so every read sees a complete handshake:

.. list-table::
   :header-rows: 1

   * - Case
     - Response
   * - Answered with the word
     - OKAY with the word
   * - Answered busy
     - ERROR
   * - STATUS.SAMPLE_RESET is 1 when the read arrives or while it waits
     - ERROR, at once
   * - The acknowledge has risen and fallen again when STATUS.SAMPLE_RESET
       rises
     - OKAY with the word
   * - No answer within 64 ``clk_fabric`` cycles of the request
     - ERROR, ending in the 68th ``clk_fabric`` cycle after the address phase
   * - A previous request's acknowledge has not yet come and gone
     - ERROR, at once

After a timeout the slave keeps its request, lane and lag until the
acknowledge arrives, and then withdraws the request. Until that acknowledge
has risen and fallen again, every window read gets ERROR at once, so a late
answer is never taken for a later read. A sample-domain reset ends a pending
request: the slave withdraws it while STATUS.SAMPLE_RESET is 1. A fabric
reset withdraws it too, and the sample domain then answers the read that
the reset cut to nobody. A window read that arrives in the first four
``clk_fabric`` cycles after ``rst_fabric_n`` rises or STATUS.SAMPLE_RESET
falls sends its request after the fourth, so it can take up to four more
wait states.

The window shows the banks as the last acquisition left them, indexed by
lag: word (k, l) is lane k's partial sum at bank address (l + o_k) mod 508.
After an aborted acquisition the banks hold partial sums of unspecified value.
The next acquisition overwrites them from its first fold on. A sample-domain
reset clears every lane's offset, so until the next acquisition the window
shows each bank by bank address (word (k, l) is B[l]), while LANE_OFFSET
keeps the last reported values.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Sample domain
     - Fabric domain
   * - ``rst_sample_n`` low alone
     - Any acquisition is aborted. ``res_valid``, ``fe_agc_hold`` and
       ``fe_acquired`` fall at once (asynchronously). SEQUENCE returns to
       0. ``nb_start`` is ignored at the first four rising edges of
       ``clk_sample`` after ``rst_sample_n`` rises and taken from the fifth.
     - From the second ``clk_fabric`` edge, or one edge later where a
       synchronizer flop resolves late, STATUS.SAMPLE_RESET is 1,
       RUNNING and BUSY are 0. Window reads get ERROR, and a pending one is
       withdrawn. Registers keep their values, including the last result. A
       result update that has not reached the registers when
       STATUS.SAMPLE_RESET rises is discarded.
   * - ``rst_fabric_n`` low alone
     - ENABLE falls at once and reaches the sample domain through the
       enable's synchronizer, at the second ``clk_sample`` edge or one edge
       later where a synchronizer flop resolves late, so a running
       acquisition is aborted as when ENABLE is cleared. A finished result
       that waits for a full slot is dropped as well. A word in the result
       slot stays valid until it is transferred. The window request falls
       too, so the sample side of every crossing returns to idle.
     - Every register returns to its reset value, ENABLE included. A result
       update that has not reached the registers when ``rst_fabric_n`` falls
       is discarded. The slave takes a transfer in the first cycle after
       ``rst_fabric_n`` rises. The configuration held for the sample domain
       keeps its value until the fifth ``clk_fabric`` edge after
       ``rst_fabric_n`` rises, and ENABLE set again reaches the sample domain
       from that edge on.

The banks are not cleared by either reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Read and write of one SRAM address in one cycle
     - Never issued. A lane reads each address before its pending writes
       land and takes the pending sum instead (the same-address bypass).
   * - A read that follows a slip to a lower offset
     - The first lag of the new fold reads the address that the last lag of
       the previous fold is writing, and gets that newer sum by the bypass.
   * - A window read and an acquisition
     - A read seen while the engine is busy is answered busy (ERROR). A read
       seen while idle completes, even if a strobe starts an acquisition in
       the same cycle, because the first write of an acquisition comes more
       than 500 cycles after its strobe.
   * - A strobe while busy, disabled or in reset
     - Ignored, not queued.
   * - A result ready while the slot is full
     - Held by the engine, which stays busy, and offered after the
       transfer.
   * - A configuration write and an ENABLE change
     - In bus order, as above.
   * - ENABLE cleared with a result in the slot
     - The result stays valid.
