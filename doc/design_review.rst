Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later from the same two
documents. Each finding below is a concrete case that broke the plan as
written. The plan and the specification were changed for every one, and the
last column names the bench run or flow run that covers it. Bench runs are
the ``+test=`` plusargs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The host loads ``u_part0``'s code table while ``rst_n`` is low. The
       core side of the ring crossing never acknowledges, and the next write
       overwrites the held one. Back-to-back packets also arrive faster than
       a four-phase handshake can finish.
     - high
     - Settings and the core side of every crossing are reset by the ring
       reset, synchronized into ``clk``, never by ``rst_n``. Packets carry a
       taken bit, a busy node passes a packet on untaken, and the host sends
       it again. A read returns the previous read's value.
     - ``ring_load``, ``core_reset``
   * - R2
     - A core reset lands after lane 2 of a pulse. Assigning lanes by sample
       count puts every later gate on the wrong partition.
     - high
     - A start that follows a sample without one begins a group at
       partition 0. After a core reset the distributor drops samples until a
       group start. A start into an open gate closes it as a flagged entry.
     - ``realign``, ``core_reset``
   * - R3
     - A dwell on pulses 64 to 127. Pass 2 looks up the code by k alone and
       uses the wrong half of the table.
     - high
     - Each dwell half keeps its gate's first pulse index, pass 2 uses first
       plus k modulo 128, and pass 1 flags a gate whose indices are not
       consecutive.
     - ``pulse_index``
   * - R4
     - Iterative CORDIC and log2 units need 72 cycles or more a gate at the
       top, against 64.
     - high
     - The engine's vectoring CORDIC and log2 unit are pipelined and take one
       operation a cycle.
     - ``workload`` (``gate_cycles``)
   * - R5
     - A code table write between the two passes of a gate makes them use
       different phases, with no mark on the result.
     - medium
     - Every gate in flight at a settings write, or at the core-side copy of a
       ring reset, carries the ``settings`` flag.
     - ``settings_mid``, ``ring_reset``
   * - R6
     - With ``res_ready`` low, counting entries at ``bank_done`` lets trip 1
       of gate g+256 overwrite the entry of gate g before its trip 2 is read.
     - medium
     - An entry is reserved from its gate's first sample until the engine's
       last beat of it, and credits stop at 252 reserved entries, which
       leaves room for the four samples already on their way.
     - ``backpressure``
   * - R7
     - A second-order difference notch passes an alternating full-scale V
       four times larger, so the V power sum reaches about 2^40.9, and an
       uncompensated CORDIC gain adds almost 3 bits.
     - medium
     - The rotator compensates its gain with a factor below 1, notch
       coefficient magnitudes sum to at most 4, sums are 42 bits, and the
       trips are stored with their own shifts (7 and 11).
     - ``overflow``
   * - R8
     - The rotator cannot fold and the CMAC loses one multiplier only at
       ``SAMPLE_CYCLES`` 11 and 12, so the parameter barely moves the size.
     - medium
     - The folding table is kept, the value is chosen against the placed
       count, and the planned size is corrected rather than padded or cut.
     - cell counts at 8 and 12 in the run records
   * - R9
     - Hold buffers on 625 SRAM inputs, scan hold buffers and port buffers,
       about 4,000 cells a partition and 3,000 at the top, are missing from
       the budgets.
     - medium
     - They are rows of their own in the size table. A partition's
       synthesized count aims near 21,000, and the top's placed estimate is
       18,000.
     - placed and routed cell counts by kind in the run records
   * - R10
     - An x1 station flop into a 141 um M6 pass-through segment gives a
       transition past the 320 ps limit, and no buffer may sit over a
       partition.
     - medium
     - Stations drive their segments from strong flops or a strong buffer in
       the channel.
     - the top's slew check and the bus plan check
   * - S1
     - A constant first trip of amplitude 10,000 and a second trip of 100
       through ``y[k] = x[k] - x[k-1]``. With cleared history ``y[0]`` is the
       whole first trip, and the second trip's power reads about 19 dB high.
     - high
     - At k = 0 the notch history of each polarization is loaded with the
       first derotated sample, so a constant input gives zero from the start.
     - ``overflow``
   * - S2
     - A core reset ends while the reader sends a group's starts, with gate 3
       next. Gates 3 to 7 land on partitions 0 to 4, partitions 5 to 7 get
       no start, and the engine's fixed reading order rotates every later
       group.
     - high
     - The first start after a reset is a group start, and a start into a
       partition that already started in the group is one too. At each group
       start the distributor sends an empty gate to every partition that the
       unfinished round left out, so gate counts stay equal.
     - ``realign``
   * - S3
     - Pass 2 of gate A ends a few slots into gate C, which reuses A's dwell
       half. C's start replaces A's stored first index, and a gate B cut
       after one sample lets C overwrite A's samples before pass 2 reads
       them.
     - high
     - The first index and the length are copied when pass 2 starts, a
       pass-1 write to an address that pass 2 has still to read waits, and
       pass 2 of a short gate ends at its length.
     - ``pulse_index``, ``short_gates``
   * - S4
     - The plan's flags have no storage. The eight 32-bit sums fill an
       entry, and no partition port carries gate status, so a gate cut after
       10 pulses leaves as a normal result.
     - high
     - The flags are stored in bit 31 of the two stored powers of each trip,
       which is otherwise always zero, and the engine takes them out before
       computing.
     - ``realign``, ``pulse_index``, ``settings_mid``
