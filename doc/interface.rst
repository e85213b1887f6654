LOVAGE-DPE interface
====================

LOVAGE-DPE takes a stream of dual-polarization receive samples, one range
gate's 64-pulse dwell at a time with eight gates interleaved, and returns two
result beats for every gate: the moments of the first and of the second trip.
This document gives what is seen at the ports and in the ring registers, and
the arithmetic that fixes every result bit. The reference model in
``model/dpe_model.py`` follows it, and the testbench checks the design against
that model.

All times are in cycles of ``clk`` (941 ps) unless a ring cycle (``ring_clk``,
10 ns) is named.


Top ports
---------

=================== ===== ===== ========== ============================================
port                dir   bits  clock      meaning
=================== ===== ===== ========== ============================================
``clk``             in    1                core clock, 1.0625 GHz
``ring_clk``        in    1                ring clock, 100 MHz, asynchronous to ``clk``
``rst_n``           in    1     async      core reset, active low
``ring_rst_n``      in    1     async      ring reset, active low
``smp_valid``       in    1     clk        sample offered
``smp_data``        in    72    clk        sample, format below
``smp_ready``       out   1     clk        sample taken when valid and ready are high
``res_valid``       out   1     clk        result beat offered
``res_data``        out   128   clk        result beat, format below
``res_ready``       in    1     clk        beat taken when valid and ready are high
``pt_in``           in    520   clk        beamformer write bus, west edge
``pt_out``          out   520   clk        ``pt_in`` three cycles later, east edge
``ring_in_valid``   in    1     ring_clk   ring byte valid
``ring_in_data``    in    8     ring_clk   ring byte
``ring_out_valid``  out   1     ring_clk   ring byte valid
``ring_out_data``   out   8     ring_clk   ring byte
``scan_en``         in    1     both       scan shift enable, low in functional mode
``scan_in``         in    9     both       scan chain inputs, chain 8 is the ring chain
``scan_out``        out   9     both       scan chain outputs
=================== ===== ===== ========== ============================================

Both streams follow the usual valid/ready rules: a transfer happens on a rising
edge of ``clk`` where valid and ready are both high, valid never waits for
ready, and data is held while valid is high and ready is low. ``smp_ready``,
``res_valid`` and ``res_data`` are driven straight from registers, and
``smp_valid`` and ``smp_data`` are sampled straight into registers, because
the neighbours' budgets leave little room for logic at these ports.
``res_ready`` must act on the same edge, so it passes one gate into the
result register's valid flags and the clock gate of its data register.


Sample format
-------------

============ ========== ==============================================
bits         field      meaning
============ ========== ==============================================
``[15:0]``   ``h_i``    H in-phase, two's complement
``[31:16]``  ``h_q``    H quadrature, two's complement
``[47:32]``  ``v_i``    V in-phase
``[63:48]``  ``v_q``    V quadrature
``[70:64]``  ``pulse``  pulse index, 0 to 127
``[71]``     ``start``  first sample of a gate's dwell
============ ========== ==============================================

The reader sends the dwells of eight gates interleaved: pulse 0 of gates 0 to
7, then pulse 1 of gates 0 to 7, and so on to pulse 63. A group of eight gates
therefore takes 512 samples. A dwell normally covers 64 consecutive pulse
indices, modulo 128, and may start at any index.


Result format
-------------

Every gate gives two beats, trip 1 then trip 2, and gates leave in the order in
which their first samples were accepted.

============== ============= =================================================
bits           field         meaning
============== ============= =================================================
``[15:0]``     ``z``         power in dB (1/32 dB), signed
``[31:16]``    ``zdr``       differential reflectivity (1/32 dB), signed
``[47:32]``    ``vel``       mean velocity, signed, 32768 = Nyquist velocity
``[63:48]``    ``width``     spectrum width, unsigned, 32768 = Nyquist velocity
``[79:64]``    ``rho``       copolar correlation, unsigned, 32768 = 1.0
``[95:80]``    ``phidp``     differential phase, 65536 = one turn
``[110:96]``   ``flags``     gate and trip flags, below
``[111]``      ``trip``      0 for the first trip, 1 for the second
``[127:112]``  ``gate_seq``  gate number since the last core reset, wraps at 2^16
============== ============= =================================================

=========== ================ =========================================================
flag bit    name             set when
=========== ================ =========================================================
0           ``seq_error``    a pulse index of the gate was not the previous one plus one
1           ``short``        the gate has fewer than 64 samples (empty gates included)
2           ``settings``     a partition settings write landed while the gate was in flight
3           ``empty``        the gate is an empty entry made at a group realignment
4           ``h_floor``      this trip's H power was at or below its noise setting
5           ``v_floor``      this trip's V power was at or below its noise setting
6 to 14     (zero)
=========== ================ =========================================================

Flags 0 to 3 belong to the gate and appear in both beats. Flags 4 and 5
belong to the trip. ``gate_seq`` counts every gate, empty ones too, from 0
after a core reset.

The reflectivity proper adds a range correction, which the chip applies
downstream. Trip 1's ``z`` is the calibrated power of the trip. Trip 2's ``z``
is the power after the notch, so it includes the notch's power gain. The chip
removes that gain downstream with the trip's range correction.


Clocks, resets and what each reset does
---------------------------------------

``clk`` and ``ring_clk`` are unrelated. Each reset is synchronized at the top,
one synchronizer for every reset and clock pair, and reaches every register as
a registered synchronous reset:

================ ================ ===================================================
source           into             clears
================ ================ ===================================================
``rst_n``        ``clk``          distributor, partitions' control, pointers, FIFOs,
                                  dwell and bank bookkeeping, engine, result stage,
                                  ``gate_seq``
``ring_rst_n``   ``ring_clk``     ring nodes and the ring side of every crossing
``ring_rst_n``   ``clk``          settings (code table, notch, engine settings, status
                                  registers) and the core side of every crossing
================ ================ ===================================================

A core reset therefore keeps all settings, and the ring stays usable while
``rst_n`` is low. Neither reset touches the pass-through, which belongs to the
neighbours and keeps passing.

The synchronizers have two flops, and each can see a change at its reset pin
one edge early or late. ``smp_ready`` and ``res_valid`` go low at the fourth
``clk`` edge after ``rst_n`` falls, and ``ring_out_valid`` at the fourth
``ring_clk`` edge after ``ring_rst_n`` falls, or one edge earlier or later.
They stay low, and ring bytes are ignored, while the synchronized reset lasts.
Each partition's ring node, and the top node, passes packets on untaken while
its core side is in reset.

Minimum lengths:

* ``rst_n`` low for at least 8 ``clk`` cycles, with ``clk`` running.
* ``ring_rst_n`` low for at least 4 ``ring_clk`` cycles, with both clocks
  running. Its core-side copy is then low for at least 38 ``clk`` cycles.

A sample can be offered in the first cycle after ``rst_n`` rises. The first
sample is taken at the fifth ``clk`` edge after ``rst_n`` rises, or one edge
earlier or later. The ring has no ready, so the host must offer no ring byte
at the first four ``ring_clk`` edges after ``ring_rst_n`` rises. The first
byte is taken at the fifth edge. An earlier byte may or may not be taken, so
a packet that starts earlier can be framed one byte off.


Distributor and group alignment
-------------------------------

The distributor sends sample n of a group to partition ``n mod 8``. It keeps
the partition for the next sample (``next``, from 0) and a mask of the
partitions that have received a start in the current group (``started``).
A sample with ``start`` set begins a new group when

* the previous accepted sample had ``start`` clear, or
* the partition ``next`` has already had a start in the current group, or
* it is the first sample accepted after a core reset.

At a group start the distributor first sends an empty-gate transfer
(``din_skip``) to every partition whose ``started`` bit is clear, provided at
least one bit is set. This keeps every partition's count of gates equal, so
that the engine's fixed reading order (gate k from partition k mod 8) holds.
It then clears ``started``, sets ``next`` to 0, and sends the sample there.
A sample without ``start`` goes to ``next`` like any other. After a core
reset, samples without ``start`` are dropped until the first group start.
Dropped samples do not move ``next``, and the first group start after a reset
never sets ``misaligned``.

A group start at which ``next`` was not 0, or at which empty gates were sent,
sets the sticky ``misaligned`` bit of the top's status register.

``smp_ready`` is high while the distributor can hold the next sample, and a
sample waits in the distributor until partition ``next`` holds a credit. Each
partition gives 4 credits. Empty-gate transfers need a credit too.

Example: a core reset ends while the reader is between gate 2's and gate 3's
first samples. Gate 3's start is the first sample after the reset, so it goes
to partition 0, and gates 4 to 7 go to partitions 1 to 4. The pulse-1 samples
of gates 0, 1 and 2 reach partitions 5, 6 and 7, which have no open gate and
drop them. At the next group's first start, partitions 5, 6 and 7 get empty
gates. The results are gates 3 to 7, three empty gates, and then the next
group in order.


Partition operation
-------------------

A partition runs on a slot timer of ``SAMPLE_CYCLES`` cycles (parameter, 8 by
default; 8, 11 and 12 are the values the folding table allows). In each slot it
can take one sample from its input FIFO for pass 1 and process one sample of
the previous gate for pass 2. Pass 2 never waits for new samples.

Gate life. A sample with ``start`` opens a gate, closing an open one first
(which then has ``short`` set). A gate closes itself after its 64th sample. A
sample without ``start`` while no gate is open is dropped, its credit is
returned and the partition's ``orphan`` status bit is set. An empty-gate
transfer closes an open gate and then makes a gate with no samples and the
``empty`` and ``short`` flags.

Dwell store. The raw sample goes to the dwell SRAM at address ``{p, k}``,
where ``p`` is the gate's parity (gates of one partition alternate halves) and
``k`` is its sample count in the gate. The gate's first pulse index and its
length are kept with it and copied when pass 2 starts. A pass-1 write to an
address that pass 2 has still to read waits, and the sample's credit waits
with it.

Pass 1. The sample's H and V are each rotated by ``-(code[pulse] << 8)``
(angles in 1/65536 turn, below) and become ``a_h[k]``, ``a_v[k]``. Pass 1
checks each pulse index against the previous sample's index plus one, modulo
128. Pass 1 uses each sample's own pulse index, and pass 2 uses ``first + k``.
A start that arrives after a gate closed itself at 64 samples marks nothing
short.

Doppler. When pass 1 of a gate has closed and its sums are complete, the
partition writes its trip-1 entry and finds the mean Doppler phase
``phi_d`` as the angle of the combined first-trip lag-1 sum
``(R1h_re + R1v_re, R1h_im + R1v_im)``, taken from the 42-bit sums with the
normalization below.

Pass 2. For k = 0 to n-1 (n is the gate's length) with pulse
``q(k) = (first + k) mod 128`` and ``theta(k) = (k * phi_d) mod 65536``:

1. read ``x[k]`` (raw H and V) from the dwell;
2. rotate each by ``-((code[q(k)] << 8) + theta(k))``, giving ``b[k]``;
3. notch: ``c[k] = (w0*b[k] + w1*b[k-1] + w2*b[k-2]) >>> 1``, with
   ``b[-1] = b[-2] = b[0]`` for each polarization;
4. rotate each by ``((code[q(m)] - code[q(m-1)]) << 8) + theta(m)``, giving
   ``d[k]``, the recohered second trip. ``m = max(k - 1, 0)``, the pulse of
   the notch's centre tap, when tap 1 or tap 2 has a non-zero magnitude code,
   and ``m = k`` when both are zero.

``q(-1)`` is ``(first - 1) mod 128``. Step 4 recoheres the second trip of
the pulse whose angle it uses, so the other taps keep a code residue. With a
code whose pulse-to-pulse step changes linearly, such as SZ(8/64), that
residue is a frequency offset of equal size and opposite sign on taps 0 and 2.
The second trip's ``vel`` therefore carries no code bias for the notches
with ``w0 = w2`` (among them 1, -2, 1) and for those with ``w1 = w2 = 0``
(among them the bypass, the reset value). A 64-pulse gate still leaves a few
tens of LSB with a notch (-47 in the model for 1, -2, 1 and SZ(8/64)).
Other notches bias it: 1, -1, 0 by ``n / (2M)`` turn for an SZ(n/M) code. Pass 2 of a gate starts once its
``phi_d`` is known and pass 2 of the previous gate has finished. The settings
(code table and notch) are read when each operation is done.

Sums. Each pass accumulates, over its own samples ``s`` (``a`` in pass 1,
``d`` in pass 2):

====== ============ ======================================================
index  name         sum
====== ============ ======================================================
0      ``p_h``      sum over k of ``s_h[k].re^2 + s_h[k].im^2``
1      ``p_v``      the same for V
2, 3   ``r1h``      sum over k >= 1 of ``s_h[k] * conj(s_h[k-1])``, real then imaginary
4, 5   ``r1v``      the same for V
6, 7   ``rhv``      sum over k of ``s_h[k] * conj(s_v[k])``, real then imaginary
====== ============ ======================================================

Products are exact, and each sum is kept in a 42-bit two's complement
accumulator that wraps (the powers never exceed ``2^41 - 1`` for any input).
For ``u * conj(w)`` the real part is ``u.re*w.re + u.im*w.im`` and the
imaginary part ``u.im*w.re - u.re*w.im``.

Stored sums. Trip t's sums are shifted right arithmetically by ``S1 = 7``
(trip 1) or ``S2 = 11`` (trip 2). The complex sums are saturated to 32-bit
two's complement. The powers are limited to ``2^31 - 1``, and their bit 31
carries a flag:

============= ===================== =====================
stored word   bit 31                bits 30:0
============= ===================== =====================
trip 1 p_h    ``seq_error``         power
trip 1 p_v    ``short``             power
trip 2 p_h    ``settings``          power
trip 2 p_v    ``empty``             power
============= ===================== =====================

An empty gate stores zero sums with its flags.

Settings flag. A write to the code table or the notch marks every gate of
that partition that has taken its first sample and not yet written its trip-2
entry, at the ``clk`` cycle in which the write is applied. Every ``clk``
cycle of the core-side copy of a ring reset counts as such a write, because it
returns the settings to their reset values under the gates in flight.


Rotator arithmetic
------------------

Angles are 16-bit, in units of 1/65536 turn. The CORDIC works on 24-bit x
and y with two guard bits and an 18-bit angle ``Z`` (units of 1/262144
turn):

* rotation of ``(x, y)`` by ``a``: ``X = x << 2``, ``Y = y << 2``,
  ``Z = sext(a) << 2``. If ``a[15:14]`` is ``01``, first
  ``(X, Y) = (-Y, X)`` and ``Z = Z - 65536``. If it is ``10``, first
  ``(X, Y) = (Y, -X)`` and ``Z = Z + 65536``. Then for i = 0 to 15,
  ``d = +1`` when ``Z >= 0``, else ``-1``.
* vectoring of ``(x, y)``: ``X = x << 2``, ``Y = y << 2``, ``Z = 0``. If
  ``X < 0``, first ``(X, Y) = (-X, -Y)`` and ``Z = 131072``. Then for i = 0
  to 15, ``d = +1`` when ``Y < 0``, else ``-1``.

Each iteration is

::

    X' = X - d * (Y >>> i)
    Y' = Y + d * (X >>> i)
    Z' = Z - d * A[i]

with ``A = [32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20,
10, 5, 3, 1]``, which is ``round(atan(2^-i) * 2^18 / (2 pi))``. ``>>>`` is
an arithmetic shift (floor) throughout, and ``Z`` wraps in 18 bits.

Rotation outputs are gain compensated: ``x_out = (X * 39796) >>> 18``,
``y_out = (Y * 39796) >>> 18``, then saturated to the output width
(39796 is ``floor(65536 / 1.6467602579)``, so the gain never exceeds 1).
Vectoring gives ``angle = ((Z + 2) >>> 2) mod 65536`` and
``mag = X >>> 2``, not compensated. ``Z`` is read as an 18-bit signed value
for the sign test. A zero vector follows the iterations as written (``d = -1``
at every step) and gives angle 18183 and magnitude 0. Because the
compensation rounds toward minus infinity, a rotated component can exceed the
input's magnitude by one LSB (rotating (1000, 0) by a half turn gives
(-1001, 0)). The bounds above still hold.

================== ============ =============
rotation           input bits   output bits
================== ============ =============
pass 1             16           18
pass 2, step 2     16           18
pass 2, step 4     20           20
================== ============ =============

Vectoring inputs are normalized first: with ``m = max(|a|, |b|)``, ``s`` is
the smallest shift with ``(m >> s) < 2^17``, and the CORDIC gets
``(a >>> s, b >>> s)``.

Notch. ``w0``, ``w1`` and ``w2`` are twice the tap coefficients, from the
notch registers: each register holds a sign in bit 2 and a magnitude code in
bits 1:0, where code 0, 1, 2, 3 give ``|w|`` = 0, 1, 2, 4 for tap 1 and 0,
1, 2, 2 for taps 0 and 2. The coefficient magnitudes then sum to at most 4.
Code 0 with the sign set is 0. The notch output is 20 bits and never
overflows.


Banks and the engine's reads
----------------------------

Each trip has a bank of two ``fakeram_256x128``, low (sums 0 to 3) and high
(sums 4 to 7), with sum ``j`` of a beat at bits ``[32j+31:32j]`` counting from
the beat's first sum. A gate's entry address is its gate count in the
partition modulo 256. ``bank_done`` pulses once for each gate, in gate order,
after its trip-2 entry is in the SRAM.

The engine reads a gate as four beats, ``brd_req_sel`` 0 to 3: trip 1 low,
trip 1 high, trip 2 low, trip 2 high. A read always takes its SRAM in the
cycle it needs it. A bank write that meets a read of the same SRAM waits in a
holding register. The engine never reads one SRAM in two consecutive cycles, so
a waiting write goes in the next cycle. A partition's reader must keep to this.

An entry is reserved from its gate's first sample (or its empty-gate
transfer) until the engine's sel 3 read of that address. A partition returns
no credit while 252 or more entries are reserved, counting the entry that the
consumed transfer opens, so that the up to four samples already on their way
can each still open a gate.


Partition ports
---------------

=================== ===== ===== ======================================================
port                dir   bits  meaning
=================== ===== ===== ======================================================
``clk``             in    1     core clock
``ring_clk``        in    1     ring clock
``rst_n``           in    1     core reset, synchronous to ``clk``, active low
``cfg_rst_n``       in    1     ring reset synchronized to ``clk``, active low
``ring_rst_n``      in    1     ring reset, synchronous to ``ring_clk``, active low
``din_valid``       in    1     transfer for this partition
``din_skip``        in    1     the transfer is an empty gate (``din_data`` unused)
``din_data``        in    72    sample, in the top's sample format
``din_credit``      out   1     one-cycle pulse for each transfer consumed
``brd_req_valid``   in    1     bank read for this partition
``brd_req_addr``    in    8     entry address
``brd_req_sel``     in    2     beat: trip 1 low, trip 1 high, trip 2 low, trip 2 high
``brd_data``        out   128   read beat, three cycles after the request, else zero
``bank_done``       out   1     one-cycle pulse when a gate's two trips are stored
``ring_in_valid``   in    1     ring byte valid
``ring_in_data``    in    8     ring byte
``ring_out_valid``  out   1     ring byte valid
``ring_out_data``   out   8     ring byte
``scan_en``         in    1     scan shift enable
``scan_in``         in    9     chains 0 to 7 in ``clk``, chain 8 in ``ring_clk``
``scan_out``        out   9     chain outputs
=================== ===== ===== ======================================================

Every input is sampled into a register and every output driven from one. A
request present at the partition's pins in cycle t gives its beat at the pins
in cycle t+3.

A node sees ``cfg_rst_n`` through a ``clk`` register and a two-flop
synchronizer in ``ring_clk``. It refuses packets from the fourth ``ring_clk``
edge after ``cfg_rst_n`` falls at the latest. It takes them again from the
fourth edge after ``cfg_rst_n`` rises at the latest. The partition needs
``cfg_rst_n`` to fall only with ``ring_rst_n``, as the top drives them,
because after a fall alone the node can stay busy until the next ring reset.

At the top the read path is: engine request register (edge 0), two request
stations (edges 1 and 2), partition input register (3), SRAM (4), partition
output register (5), column return station (6), centre return station (7),
engine data register (8). Every partition therefore answers exactly 8 cycles
after the request leaves the engine. The return is an OR tree, because a
partition that returns no beat drives zero.


Engine and moments
------------------

The engine reads gate k from partition ``k mod 8`` at address
``(k / 8) mod 256`` once that partition's ``bank_done`` count shows it
stored, and it never holds more beats than its result stage can take. For each
trip it takes the eight stored words, removes the flag bits from the two
powers (the floor flags compare the 31-bit power with the 32-bit unsigned
noise setting), and computes with the trip's settings (noise ``nh``, ``nv``; offsets
shared by both trips):

::

    sh  = max(p_h - nh, 1)            h_floor = (p_h <= nh)
    sv  = max(p_v - nv, 1)            v_floor = (p_v <= nv)
    lh  = log2q(sh)
    lv  = log2q(sv)
    ls  = log2q(sh + sv)
    (phi1, m1)  = vector(r1h_re + r1v_re, r1h_im + r1v_im)
    (phi2, m2)  = vector(rhv_re, rhv_im)
    l1  = log2q(max(m1, 1)) + (s1 << 11) - 1474
    l2  = log2q(max(m2, 1)) + (s2 << 11) - 1474
    e   = 0 for trip 1, 8192 for trip 2
    z     = sat16((((lh + e) * 3083) >> 16) + z_offset)
    zdr   = sat16((((lh - lv) * 3083) >>> 16) + zdr_offset)
    vel   = (-phi1) mod 65536
    dd    = max(ls - l1 - 47, 0)
    width = 0 if dd == 0 else usat16(exp2q((log2q(dd) >>> 1) + 16556))
    rho   = usat16(exp2q(l2 - ((lh + lv) >>> 1) + 30720))
    phidp = (phi2 + phidp_offset) mod 65536

``s1`` and ``s2`` are the normalization shifts of the two vectorings, whose
inputs are 33-bit sums. 47 is ``round(2048 * log2(64 / 63))``: the power sums
of a complete gate have 64 samples and its lag-1 sums 63 products, so ``dd``
is ``2048 * log2(S / |R1|)`` of the mean power ``S`` and the mean lag-1
product ``R1``. The engine does not know a gate's length, so for a gate
with ``short`` set and n samples, ``width`` is that of a 64-sample gate: its
``dd`` reads high by ``2048 * (log2(n / (n - 1)) - log2(64 / 63))``. 1474 is
``round(log2(1.6467602579) * 2048)``, the CORDIC gain, 3083 is ``round(10 log10(2) * 32 * 32)``, 16556 is
``round(2048 * log2(32768 * (sqrt(2) / pi) * sqrt(ln 2 / 2048)))`` and 30720 is
``15 << 11``.

``log2q(x)``, for 1 <= x < 2^34, is log2 with 11 fraction bits:

::

    n = floor(log2(x))                      # position of the leading one
    f = (((x << 40) >> n) >> 29) & 2047       # 11 bits below the leading one
    log2q(x) = (n << 11) + f + LOGC[f >> 6]

with ``LOGC[i] = round(2048 * (log2(1 + (i + 0.5) / 32) - (i + 0.5) / 32))``
for i = 0 to 31.

``exp2q(y)``, for a signed y, is 2 to the power ``y / 2048``:

::

    n = y >>> 11
    f = y & 2047
    t = EXPT[f >> 5]                         # 64 entries
    exp2q(y) = (t << n) >> 15  if n >= 0  else  t >> (15 - n)

with ``EXPT[i] = round(32768 * 2^(i / 64))``. ``sat16`` saturates to signed
16 bits, ``usat16`` to 0 to 65535.

The result beats of a gate are sent trip 1 first, and ``gate_seq`` is the
engine's count of gates read. An empty gate is computed like any other, from
its zero sums, so its moments are not zero. Its ``empty`` flag marks it.


Ring
----

The ring carries 8-bit bytes with a valid at 100 MHz. Each node registers the
byte and passes it on, so a node adds one ring cycle. The order is top node,
``u_part0``, ``u_part4``, ``u_part5``, ``u_part1``, ``u_part2``,
``u_part6``, ``u_part7``, ``u_part3``, then ``ring_out``. A node's hop number
is its place in that order, from 0 for the top node to 8 for ``u_part3``.

A packet is four bytes on consecutive valid cycles:

====== ============================================================
byte   contents
====== ============================================================
0      hop count: the packet is for the node that receives it at 0
1      control: bit 0 read (1) or write (0), bit 7 taken, others 0
2      register address
3      write data, or read data on the way out
====== ============================================================

Packets may follow each other with no gap. A node counts bytes from the first
valid byte after an idle cycle or a ring reset. Every node passes byte 0 on
minus one (mod 256). A node that receives a packet with hop count 0 takes it
if it is free (no transfer to its core side in progress, and its core side out
of reset). It then sets the taken bit of byte 1. For a read it replaces byte 3
with the value fetched by its previous read (0 after a ring reset). A busy
node passes the packet on unchanged but for byte 0, so the host sees the taken
bit clear at ``ring_out`` and sends the packet again.

A taken packet is handed to the core side through a four-phase request and
acknowledge handshake with two-flop synchronizers, the address and data held
stable from request to acknowledge. The core side performs the write, or
fetches the read value, in one ``clk`` cycle. A node is busy from taking a
packet until its acknowledge has fallen again. A node that took a packet takes
the next packet for it whose byte 0 arrives nine or more ring cycles after that
packet's byte 0 (five idle cycles after a four-byte packet). It passes on
untaken any packet for it that arrives sooner.

Partition registers (hops 1 to 8):

=============== ===== =======================================================
address         r/w   contents
=============== ===== =======================================================
0x00 to 0x7F    r/w   code table entry, phase of that pulse in 1/256 turn
0x80            r/w   notch tap 0: bit 2 sign, bits 1:0 magnitude code
0x81            r/w   notch tap 1
0x82            r/w   notch tap 2
0x88            r/w   status: bit 0 ``orphan`` (sticky); any write clears it
other           r     0, writes ignored
=============== ===== =======================================================

After a ring reset the code table is zero and the notch is a bypass
(tap 0 = 0x2, taps 1 and 2 = 0). The notch registers hold bits 2:0 and read
back as such.

Top registers (hop 0), 32-bit and 16-bit values little endian:

=============== ===== =======================================================
address         r/w   contents
=============== ===== =======================================================
0x00 to 0x03    r/w   ``nh`` for trip 1
0x04 to 0x07    r/w   ``nv`` for trip 1
0x08 to 0x0B    r/w   ``nh`` for trip 2
0x0C to 0x0F    r/w   ``nv`` for trip 2
0x10, 0x11      r/w   ``z_offset``, signed, 1/32 dB
0x12, 0x13      r/w   ``zdr_offset``, signed, 1/32 dB
0x14, 0x15      r/w   ``phidp_offset``, 1/65536 turn
0x20            r/w   status: bit 0 ``misaligned`` (sticky); any write clears it
other           r     0, writes ignored
=============== ===== =======================================================

All top registers are zero after a ring reset.


Where requests meet
-------------------

================================= ===========================================================
case                              outcome
================================= ===========================================================
bank read and bank write, one     the read goes first, and the write goes in the next cycle
SRAM, one cycle                   from its holding register
dwell write (pass 1) and read     single port: one slot holds one write and one read, in
(pass 2), one cycle               separate cycles; a write to an address still to be read
                                  waits
partition settings write and      the write is applied; every gate then in flight in that
gates in flight                   partition gets ``settings``
engine settings write, or a       free. Each beat may use the old or the new value of each
ring reset, and a gate in the     top register, and nothing marks it
engine
ring packet and a busy node       passed on untaken
ring packet and a node whose      passed on untaken
core side is in reset
two transfers for one partition   the distributor sends one at a time, in stream order,
                                  each against a credit
skip and a sample at one group    the skips go first, then the sample
start
status write and a new event in   the event wins: the bit stays set
the same cycle
================================= ===========================================================


Pass-through
------------

``pt_out[i]`` is ``pt_in[i]`` exactly three ``clk`` cycles later, for every
i, through three register stations with no reset. ``pt_in[259:0]`` and
``pt_out[259:0]`` lie over the south row of partitions and ``[519:260]`` over
the north row, with bits rising from south to north, so that ``pt_out[i]`` is
at the same height as ``pt_in[i]``. This is the bit order of the corner-turn
memory that abuts the east edge.


Scan
----

Each partition has eight chains in ``clk`` and one (chain 8) in ``ring_clk``.
Top chain i runs through the top's own registers of that domain and then
through chain i of ``u_part0`` to ``u_part7`` in turn. ``scan_en`` high
selects shift; the reset synchronizers are not on any chain. Scan shift runs
both clocks at 100 MHz.
