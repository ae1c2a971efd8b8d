Roseslug-TRK interface
======================

Roseslug-TRK takes two 4-bit I/Q sample lanes, tracks a satellite and a calibration tone in each of 28 channels, estimates
the group-delay and phase bias of every slot and band, and sends one frame per epoch out of the measurement port. This note
gives everything that is seen at the pads, the partition ports and the registers. The testbench and the reference model
are written from it.

Cycle numbering
---------------

All core timing below counts core cycles. ``E1`` is the first rising ``core_clk`` edge after ``core_rst_n`` rises. Cycle
``n`` is the core period that begins at edge ``E(n+2)``, so cycle 0 begins at ``E2``. The 32-bit cycle counter of the top
holds ``n`` during cycle ``n`` and is the time base of every stamp in the frame.

A register "loaded in cycle n" holds its new value from the start of cycle ``n + 1``.

Pads
----

Every signal pad is a ``sg13g2_IOPadIn`` or ``sg13g2_IOPadOut30mA``. All outputs use the same pad type.

.. list-table::
   :header-rows: 1

   * - edge
     - pad
     - dir
     - clock
     - function
   * - west
     - ``l1_rxclk``, ``l2_rxclk``
     - in
     -
     - forwarded lane clocks, 60 MHz
   * - west
     - ``l1_data[7:0]``, ``l2_data[7:0]``
     - in
     - lane clock
     - sample: I in bits 3:0, Q in bits 7:4, two's complement
   * - east
     - ``meas_clk``
     - out
     -
     - forwarded clock, ``core_clk`` / 4
   * - east
     - ``meas_data[7:0]``, ``meas_frame``
     - out
     - ``meas_clk``
     - frame bytes, double data rate
   * - south
     - ``core_clk``, ``ring_clk``
     - in
     -
     - 137 MHz core clock, 10 MHz ring clock
   * - south
     - ``ring_in``
     - in
     - ``ring_clk``
     - ring packets in
   * - south
     - ``ring_out``
     - out
     - ``ring_clk``
     - ring packets out
   * - north
     - ``core_rst_n``, ``l1_rst_n``, ``l2_rst_n``, ``ring_rst_n``
     - in
     - none
     - asynchronous resets, active low
   * - north
     - ``test_mode``, ``scan_en``
     - in
     - none
     - 0 in functional mode
   * - north
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - all
     - scan chains (``scan_out`` is low in functional mode)

Partition ports
---------------

``trk_cluster`` has the parameter ``CHANNELS`` (default 7) and the ports below. Every input except the clocks and resets
is registered at the port. Every output comes from a register, except ``result_valid``, ``result_data`` and
``result_last``, which come from a 2:1 multiplexer of registers selected by the registered ``result_ready``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``core_clk``, ``ring_clk``
     - in
     - clocks
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - resets, already synchronized by the top (asserted asynchronously, released on a clock edge)
   * - ``sample_l1_data[7:0]``, ``sample_l1_valid``
     - in
     - L1 sample bus
   * - ``sample_l2_data[7:0]``, ``sample_l2_valid``
     - in
     - L2 sample bus
   * - ``sample_epoch``
     - in
     - epoch strobe, one cycle
   * - ``result_data[31:0]``, ``result_valid``, ``result_last``
     - out
     - result stream
   * - ``result_ready``
     - in
     - result stream ready
   * - ``bias_data[31:0]``, ``bias_addr[5:0]``, ``bias_valid``
     - in
     - applied-bias writes
   * - ``ring_in``, ``ring_out``
     - in, out
     - ring (``ring_out`` is launched on the falling edge of ``ring_clk``)
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - scan (``scan_out`` is low in functional mode)

The top places the partitions in ring order ``u_cluster0`` to ``u_cluster3``. Global channel ``g = 7 p + c`` is channel
``c`` of partition ``p``. Channel ``g`` serves band ``g / 14`` (0 is L1, 1 is L2) and slot ``s = g mod 14``, which is
GLONASS frequency number ``s - 7``. The channel's lane is chosen by its configuration word, so software must set the lane
of partitions 2 and 3 to L2.

Resets
------

Each clock domain has its own reset pin. A reset is asserted asynchronously and released through a two-stage synchronizer
in its domain. In ``test_mode`` the synchronizers pass the pin straight through.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``core_rst_n``
     - 400 ns
     - all core registers of the top and the partitions (``P_INIT`` aside), the read side of both lane FIFOs, the core side of every ring
       handshake; starts the memory initialization
   * - ``l1_rst_n``, ``l2_rst_n``
     - 70 ns
     - the write side of that lane's FIFO
   * - ``ring_rst_n``
     - 400 ns
     - every ring shift register, node state machine and request

A reset of one domain alone does the following.

* Lane reset: the lane's FIFO is emptied on both sides (write pointer, read pointer and both pointer synchronizers). The
  core side sees the lane reset through its own synchronizer and makes no read while it is active. Samples already on the
  sample bus are processed normally. Channels keep running and see no samples of that lane until the lane restarts.
* Core reset: everything in the core domain restarts as after power-up. Both lane FIFOs are emptied and the write sides
  write nothing until they see the core reset end through their own synchronizers. The measurement port stops (``meas_clk``
  and all data low). Ring accesses that reach a core resource return the error status. A ring write whose packet had not
  returned is void: the memories are initialized again.
* Ring reset: every packet in the ring is lost and ``ring_out`` is low. A write that the core side had performed stays
  performed, and one that it had not taken is never performed. Address, data and direction of a ring request are held in
  registers without reset, so a request that is still seen by the core side in the two cycles after the ring reset carries
  its true address and data. The core side and its memories are not affected.

After a core reset the top and every partition initialize their memories before they accept ring accesses: the top
writes all 56 estimator states (about 170 cycles) and each partition writes all 256 slot table words (256 cycles). Ring
accesses in that time return the error status.

Sample lanes
------------

The front end launches ``lN_data`` on the rising edge of ``lN_rxclk``. The data are valid from 1.5 ns after that edge to
1.0 ns before the next. The lane FIFO (8 entries) is written on the falling edge of the lane clock with the pad data. Its
write pointer is Gray-coded and passes two core registers. The write side's reset synchronizer runs on the falling lane
edge, so the first write after the later of the lane and core reset pins rises is at the third falling lane edge after it.

A sample written at the falling lane edge at time ``t`` is read at the third rising ``core_clk`` edge after ``t`` unless
the read rule delays it. The read rule: the core reads in cycle ``r`` whenever the synchronized write pointer differs
from the read pointer and ``r`` is odd, for both lanes. Reads are in order. A sample read in cycle ``r`` is on the sample
bus in cycle ``r + 2``, so samples of either lane are on the bus only in odd cycles, and a sample waits at most one extra
cycle in steady traffic.

A sample that enters the read register at the edge that begins cycle ``n`` is on the sample bus (``sample_lN_data``
with ``sample_lN_valid`` high) during cycle ``n + 1``. The bus of each lane goes to all four partitions
from one register.

Epochs
------

The epoch timer strobes ``sample_epoch`` for one cycle. The first strobe is in cycle ``n1 = 137000`` (the reset value of
``EPOCH_LEN``). Each next strobe is ``EPOCH_LEN`` cycles after the previous one, with ``EPOCH_LEN`` as it stands in the
cycle of that previous strobe. So a new ``EPOCH_LEN`` takes effect at the next strobe.

A sample on the sample bus in cycle ``m`` belongs to epoch ``j`` when ``n(j) <= m < n(j+1)``. A sample in the strobe's
own cycle belongs to the new epoch. Epoch 0 is everything before ``n1``.

Channel
-------

Each channel has two codes, ``k = 0`` (satellite) and ``k = 1`` (tone). For each it has a carrier NCO, a code NCO and a
code generator. The channel counts the samples of its selected lane from the core reset: the ``i``-th such sample is
sample ``i``. Everything below is integer arithmetic, with ``>>>`` an arithmetic shift (floor) and all phase sums modulo
``2**32``.

Reset.
    After a core reset a channel runs with ``F_k = 0``, ``G_k = 0x045C4BEA`` and the L1 lane until its first load by
    the loop filter, whatever ran before the reset.

Carrier NCO.
    Phase register ``phi_k`` (32 bits, reset 0) and frequency word ``F_k``. At each sample ``i``:
    ``phi_k(i+1) = phi_k(i) + F_k(i)``. The carrier applied to sample ``i`` is ``cordic(phi_k(i-3))`` for ``i >= 3`` and
    ``(0, 0)`` for ``i < 3``. The three samples of run-ahead hide the CORDIC's latency.

CORDIC.
    Input a 32-bit phase ``p``. ``q = p[31:30]``, ``r = p[29:20]`` (10 bits). Start ``x = 292``, ``y = 0``,
    ``z = r`` (``z`` is signed, 2**12 units a turn). For ``i = 0 .. 7`` with ``a = [512, 302, 160, 81, 41, 20, 10, 5]``:
    if ``z >= 0`` then ``x, y, z = x - (y >>> i), y + (x >>> i), z - a[i]``, else
    ``x, y, z = x + (y >>> i), y - (x >>> i), z + a[i]``. Then ``c = x >>> 2``, ``s = y >>> 2``, and by quadrant ``q``:
    0 gives ``(c, s)``, 1 gives ``(-s, c)``, 2 gives ``(-c, -s)``, 3 gives ``(s, -c)``. The result is ``(cos, sin)``
    scaled by about 120, each within -128 to 127.

Mixer.
    With ``I``, ``Q`` the sample and ``(c, s)`` the carrier of code ``k``: ``mi_k = I c + Q s``, ``mq_k = Q c - I s``.

Code NCO and generator.
    Phase register ``psi_k`` (32 bits, reset 0) and frequency word ``G_k``, in half chips. At each sample, after the taps
    are read, ``psi_k = psi_k + G_k``; a carry out of bit 31 is one half-chip step. The generator state is a 9-bit LFSR
    ``st`` (reset ``9'h1FF``), a chip index ``chip`` (0 to 510, reset 0), a half-chip bit ``half`` (reset 0) and three taps
    ``E``, ``P``, ``L`` (reset all equal to the first chip, 1). The chip value is ``st[6]`` (the seventh stage) for the
    satellite code, as the GLONASS ICD (navigational radio signal in bands L1, L2, edition 5.1), PR ranging code, takes
    it, so that its chips 0 to 8 are 1 1 1 1 1 1 1 0 0, and ``st[8]`` for the tone code. A half-chip step does
    ``L = P``, ``P = E``, then toggles ``half``; when ``half`` goes from 1 to 0 the chip advances: ``chip = chip + 1``
    (at 511 it becomes 0 and ``st`` returns to ``9'h1FF``), else ``st = {st[7:0], st[8] ^ st[4]}`` for the satellite code
    and ``st = {st[7:0], st[8] ^ st[3]}`` for the tone code. Then ``E`` takes the new chip value. A chip value 0
    counts as +1 and 1 as -1.

Accumulators.
    Twelve 24-bit signed accumulators ``acc[k][t][iq]`` with ``t`` in E, P, L. Sample ``i`` adds ``chip_t * mi_k`` and
    ``chip_t * mq_k``, with the taps as they stood before the sample's half-chip step. They wrap modulo ``2**24``. At an
    epoch boundary the accumulators restart from zero, and the first sample of the new epoch is the first term of the
    new sums.

Capture at the epoch.
    When the first cycle of epoch ``j`` reaches the channel, it captures, for the epoch ``j - 1`` just ended:

    * the upper 16 bits (``acc[23:8]``) of every accumulator;
    * the carrier phase ``phi_k - 3 F_k`` (upper 24 bits), the phase applied to the next sample;
    * the code phase ``{chip, half, psi_k[31:10]}`` (upper 24 bits);
    * the number of samples in the epoch (16 bits, saturating at 65535);
    * ``first_offset``: ``m - n(j-1)`` for the first sample of epoch ``j - 1``, saturating at 255 (255 also if there was
      none), and ``first_tag``: that sample's raw lane byte (0 if none). For epoch 0, ``n(0)`` is the cycle that begins
      at the edge releasing the core reset, cycle 0 at the top and cycle -2 in the partition's own numbering.

Latency.
    A sample on the sample bus in cycle ``m`` is in the satellite accumulators from cycle ``m + 3`` and in the tone
    accumulators from cycle ``m + 4``. Since the pads write the FIFO half a lane period after launch, a sample's latency
    from the pads is at most 10.92 core cycles with the clock trees and the pointer path within the plan's bounds. The
    limit is 11.

Dump and loop filter
--------------------

``n = n(j)`` below is the cycle in which ``sample_epoch`` is on the partition's ports. From cycle ``n + 4`` on the captured
values of each channel are written to the dump memory, five 64-bit words a channel at address ``8 c + w``:

.. list-table::
   :header-rows: 1

   * - word
     - bits 63:48
     - bits 47:32
     - bits 31:16
     - bits 15:0
   * - 0
     - IE sat
     - QE sat
     - IP sat
     - QP sat
   * - 1
     - IL sat
     - QL sat
     - IE tone
     - QE tone
   * - 2
     - IP tone
     - QP tone
     - IL tone
     - QL tone
   * - 3
     - sat carrier phase [31:8] in 63:40
     - sat code phase [31:8] in 39:16
     - ``first_tag`` in 15:8
     - ``first_offset`` in 7:0
   * - 4
     - tone carrier phase [31:8] in 63:40
     - tone code phase [31:8] in 39:16
     - sample count in 15:0
     -

The loop filter then runs each channel in turn, from the dump and the slot table. For code ``k`` of channel ``c``, with the
slot table word names below:

* ``ep = QP if IP >= 0 else -QP``
* ``ec = (|IE| + |QE|) - (|IL| + |QL|)``
* with the loop enabled: ``CI = CI + ((ep << 16) >>> ki)``, ``F = FB + CI + ((ep << 16) >>> kp)``,
  ``DI = DI + ((ec << 16) >>> kd)``, ``G = GB + DI + ((ec << 16) >>> kc)``, all modulo ``2**32``;
* with the loop disabled: ``F = FB``, ``G = GB``, and ``CI``, ``DI`` unchanged.

The shifts are exact, and only the sums are taken modulo ``2**32``. ``CI`` and ``DI`` are written back to the slot
table. The new ``F_k``, ``G_k`` and the lane bit take effect for samples of the channel on the sample bus in cycles
``m >= n + 128 + 40 c``. No other state of the channel changes. The partition relies on samples on its sample ports only
in odd cycles, counted from its own core reset as in Cycle numbering, which the top's read rule gives, and on each
strobe coming after the last result word of the previous epoch has passed, which the top's minimum ``EPOCH_LEN`` gives.

Slot table
----------

A 256-word by 32-bit table in each partition, 32 words for each channel at base ``b = 32 c``. Words not listed, and
every word of a channel ``c >= CHANNELS``, are 0 after a core reset and hold what the ring writes.

.. list-table::
   :header-rows: 1

   * - word
     - name
     - after core reset
     - function
   * - b + 0, b + 2
     - ``FB`` satellite, tone
     - 0
     - carrier base frequency, 2**32 per sample
   * - b + 1, b + 3
     - ``GB`` satellite, tone
     - ``0x045C4BEA``
     - code base frequency, half chips, 2**32 per sample (reset value: 1.022 million half chips a second at 60 MS/s)
   * - b + 4, b + 6
     - ``CI`` satellite, tone
     - 0
     - carrier loop integrator
   * - b + 5, b + 7
     - ``DI`` satellite, tone
     - 0
     - code loop integrator
   * - b + 8
     - gains
     - ``0x090E0E08``
     - ``kp`` in 4:0, ``ki`` in 12:8, ``kd`` in 20:16, ``kc`` in 28:24 (right shifts)
   * - b + 9
     - configuration
     - 0
     - bit 0 lane (1 is L2), bit 1 loop enable
   * - b + 10, b + 11
     - applied delay, phase bias
     - 0
     - written by the top's bias port, for reading back

Other bits of the gains and configuration words are stored and have no effect. Only the loop filter uses port A. Port B
serves bias writes first and then ring accesses.

Results
-------

After the loop pass each partition sends five 32-bit words for each channel, channel 0 first, with ``result_last`` on the
last word:

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - satellite code phase (dump word 3, bits 39:16, then 8 zero bits)
   * - 1
     - satellite carrier phase (dump word 3, bits 63:40, then 8 zero bits)
   * - 2
     - tone code phase (dump word 4, bits 39:16, then 8 zero bits)
   * - 3
     - tone carrier phase (dump word 4, bits 63:40, then 8 zero bits)
   * - 4
     - ``first_tag`` in 31:24, ``first_offset`` in 23:16, sample count in 15:0

A word passes in a cycle in which ``result_valid`` and ``result_ready`` are both high. ``result_ready`` may change in any
cycle. The partition registers ``result_ready`` and holds each word offered, so no word is lost or repeated: a word once
offered stays offered, with ``result_valid`` high and the same ``result_data`` and ``result_last``, until the cycle in which
it passes. The top takes
partitions 0 and 1 together until both have sent their last word, then partitions 2 and 3.

Applied biases
--------------

A write with ``bias_valid`` high stores ``bias_data`` at slot table word ``32 bias_addr[5:3] + 10 + bias_addr[0]``.
``bias_addr[2:1]`` must be 0. The top writes each partition at most 16 times an epoch, in one burst of consecutive cycles,
after its estimator update. Bias writes take port B ahead of ring accesses. A partition ignores bias writes until its
initialization after a core reset is done.

Estimator
---------

The top keeps 56 estimates, ``e = 2 (14 band + slot) + kind``, kind 0 for group delay and 1 for phase. Estimate ``e`` is
a bias ``b`` and a drift ``d`` (signed 32 bits, the units of its measurement) and a covariance ``P00``, ``P01``, ``P11``
(signed 32 bits, 16 fraction bits). The measurement ``z`` of estimate ``e`` is the tone code phase (kind 0) or the tone
carrier phase (kind 1) of channel ``g = 14 band + slot``. Code phases (kind 0) are taken modulo the code's 511 chips,
``C = 511 * 2**23``, and carrier phases (kind 1) modulo ``2**32``, one turn. ``w mod C`` lies in 0 to ``C - 1``, and
``ws(w)``, a difference read as signed, is ``w mod C`` less ``C`` where that is ``C / 2`` or more; for kind 1 it is
``w`` as a signed 32-bit word.

``LAMBDA_INV``, ``RLS_R`` and ``P_INIT`` are unsigned, and ``P_INIT`` must be below ``2**31``. The estimator takes
``LAMBDA_INV`` and ``RLS_R`` as they stand in the strobe's cycle. ``sat`` clamps to the signed 32-bit range, ``clamp``
to -65536 .. 65536, and ``/`` truncates toward zero. One update:

1. ``bp = b + d`` (modulo ``C`` for kind 0 and ``2**32`` for kind 1, with ``d`` signed).
2. ``q00 = sat(((P00 + 2 P01 + P11) * LAMBDA_INV) >>> 16)``, ``q01 = sat(((P01 + P11) * LAMBDA_INV) >>> 16)``,
   ``q11 = sat((P11 * LAMBDA_INV) >>> 16)``.
3. ``S = max(q00, 0) + max(RLS_R, 65536)``, ``inv = 2**32 / S``.
4. ``k0 = clamp((q00 * inv) >>> 16)``, ``k1 = clamp((q01 * inv) >>> 16)``.
5. ``err = ws(z - bp)``.
6. ``b = bp + ((k0 * err) >>> 16)`` (modulo ``C`` for kind 0 and ``2**32`` for kind 1), ``d = d + ((k1 * err) >>> 16)``
   (modulo ``2**32``).
7. ``P00 = sat(q00 - ((k0 * q00) >>> 16))``, ``P01 = sat(q01 - ((k0 * q01) >>> 16))``,
   ``P11 = sat(q11 - ((k1 * q01) >>> 16))``.

After a core reset every estimate starts with ``b = d = 0``, ``P00 = P11 = P_INIT``, ``P01 = 0``. The estimates are
updated in the order of ``e`` once per epoch, from the results of epoch 1 on. Epoch 0's results are sent, but its
frame carries the initial estimates and no bias writes follow it.

Frame
-----

Each epoch ``j >= 1`` gives one frame of 800 bytes. Multi-byte fields are little-endian.

.. list-table::
   :header-rows: 1

   * - bytes
     - content
   * - 0, 1
     - ``0xA5``, ``0x3C``
   * - 2, 3
     - epoch number ``j - 1`` of the results (16 bits)
   * - 4 to 7
     - ``n(j)``, the cycle of the strobe that ended the epoch
   * - 8, 9
     - L1 samples on the sample bus in the epoch (16 bits, saturating)
   * - 10, 11
     - L2 samples on the sample bus in the epoch (16 bits, saturating)
   * - 12, 13
     - 800, the frame length
   * - 14, 15
     - 0
   * - 16 to 575
     - records of channels ``g = 0 .. 27``, 20 bytes each: the five result words, with words 0 and 1 corrected
   * - 576 to 799
     - the new ``b`` of estimates ``e = 0 .. 55``, 4 bytes each

Correction: word 0 less ``b`` of estimate ``2 g`` and word 1 less ``b`` of estimate ``2 g + 1``, both as they stood before
this epoch's update (the biases applied during the epoch), word 0 modulo ``C`` and word 1 modulo ``2**32``. For ``g`` the
estimate index is that of its
band and slot, which is ``2 g`` and ``2 g + 1`` by the channel map above.

Each updated ``b`` is also written to the slot table of its channel as the applied bias (``bias_addr = {c, 2'b00, kind}``).

A frame must have left the pads within 4,000 cycles of ``n(j)``. If the next strobe comes first, the new frame waits for
the old one; ``EPOCH_LEN`` below 4,096 is stored as 4,096.

Measurement port
----------------

``meas_clk`` is ``core_clk`` divided by four and runs whenever the core is out of reset, rising in every cycle ``n``
with ``n mod 4 = 0`` from cycle 4 on (as launched). ``meas_data`` and ``meas_frame`` change with every edge of
``meas_clk``, rising and falling: a byte per edge, one byte every two core cycles. Byte 0 of a frame leaves with a
rising edge. ``meas_frame`` is high with each of the 800 bytes and low between frames, when ``meas_data`` is 0. At the
pads, into 10 pF, every data and frame output changes within ±1.0 ns of the ``meas_clk`` edge it goes with, so a
receiver samples a quarter period after each edge.

Ring
----

The ring is a serial daisy chain on ``ring_clk``: pad ``ring_in``, the top's entry register, the top node (hop 0),
partitions 0 to 3 (hops 1 to 4), the top's exit register, pad ``ring_out``. ``ring_in`` is sampled on the rising edge and
``ring_out`` changes after the rising edge. The line is low when idle.

A packet is 52 bits, most significant first:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 51
     - start, 1
   * - 50:48
     - hop count
   * - 47
     - write
   * - 46:45
     - status: 0 not taken, 1 done, 2 error
   * - 44:32
     - address
   * - 31:0
     - data

Each node collects the whole packet. With a hop count other than 0 it decrements it and sends the packet on. With hop 0
it performs the access, sets the status, puts the read data in the data field (writes return their data unchanged), sets
the hop count to 7, and sends the packet on. The status is error when the resource is in reset or initializing, when the
address is not mapped, or when a write reaches a read-only address of a partition. A write to a read-only address
changes nothing, and at the top it returns done. A read that returns error carries its request's data. A write that
returns error is not performed, with one exception. A core reset that begins after the core side has taken a write but
before its acknowledge has reached the ring side returns the error status, although the core side performed the write.
Every core register but ``P_INIT`` is then initialized again, so the write is void. ``P_INIT`` is kept through a core
reset and may hold the new value. Software that sees the error on a ``P_INIT`` write writes it again.

A node holds one packet that it is receiving and one that it is sending, so packets follow each other through the ring.
An access completes within 12 ring cycles, or within 42 when it reaches a slot table during a loop pass (about 400 core
cycles) or the dump memory before the epoch's last result word has passed, with ``result_ready`` high. ``result_ready``
low delays a dump read by as long as it delays that word. A packet may therefore start 104 ``ring_clk`` cycles after the
start of the previous one. While no loop pass can run, for example in epoch 0 before the first strobe, 64 cycles are
enough. Packets leave ``ring_out`` in the order they entered.

Ring access to the slot table waits while the loop filter runs (from the epoch until its last write-back, about 400
cycles) and while a bias burst runs, so a ring write is never overwritten by a loop filter write-back of older data.

Top registers (hop 0):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - R
     - ``0x52534C47``
     - identity
   * - 0x001
     - ``EPOCH_LEN``
     - RW
     - 137000
     - epoch length in core cycles, at least 4096
   * - 0x002
     - ``LAMBDA_INV``
     - RW
     - 66873
     - inverse forgetting factor, 16 fraction bits
   * - 0x003
     - ``RLS_R``
     - RW
     - 65536
     - measurement noise, 16 fraction bits
   * - 0x004
     - ``P_INIT``
     - RW
     - 1048576
     - covariance at initialization, used after the next core reset; kept through a core reset, and back at its reset
       value only when ``core_rst_n`` and ``ring_rst_n`` are low together
   * - 0x005
     - ``EPOCH_COUNT``
     - R
     - 0
     - strobes since core reset (16 bits)
   * - 0x006
     - ``STATUS``
     - R
     - 0
     - bit 0 initialization done, bit 1 frame in progress (from when a frame is ready to send, before its first byte,
       until its last byte has left)

Partition registers (hops 1 to 4):

.. list-table::
   :header-rows: 1

   * - address
     - access
     - function
   * - 0x000 to 0x0FF
     - RW
     - slot table word
   * - 0x100 to 0x17F
     - R
     - dump memory: word ``a[6:1]``, upper half if ``a[0]`` is 1
   * - 0x200
     - R
     - ``ID``: ``0x54430000`` plus ``CHANNELS``

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - slot table, one word on both ports
     - loop filter (A) and bias or ring (B)
     - never together: ring waits for the loop pass, bias writes touch only words ``b + 10`` and ``b + 11``, which port
       A never reads or writes; the memory wrapper asserts that no address is written on one port while the other uses it
   * - slot table port B
     - bias burst and ring access
     - bias first; a ring access waits for the burst to end
   * - frame memory
     - four result streams
     - partitions 0 and 1 first, packed two words a write, then 2 and 3
   * - dump memory
     - dump writer, loop filter and ring reads of ``0x100`` to ``0x17F``
     - the writer first, in cycles ``n + 4`` to ``n + 3 + 5 CHANNELS``, then the loop filter; a ring read waits from
       the strobe until the last result word has left and returns the word as stored. The two halves of a word are
       separate ring reads and can come from different epochs. A core reset does not clear the dump memory.
   * - estimator memory
     - bias applier and estimator write-back
     - the applier reads each estimate's ``b`` before the estimator writes it back
   * - top registers
     - ring write and core use
     - a write takes effect in the core cycle after the handshake arrives; ``EPOCH_LEN`` is read only at a strobe
