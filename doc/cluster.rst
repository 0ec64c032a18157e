Cluster micro-architecture
==========================

``cgra_cluster`` wraps the 4x4 tile array in the units that feed it. A
sequencer issues one step a cycle from a 128-step program store into one set of
launch registers per column, an input buffer supplies the sample words, two
pilot memories supply the pilot words, a reciprocal unit supplies the pivot
reciprocal, an output FIFO collects the results from the east links of
column 3, and an APB bridge carries every register access into the ``clk``
domain. This document describes how the RTL in ``rtl/top`` implements the
interface document (sections Cluster ports, Sequencer step, Step timing at the
cluster, Result collection, Pivot reciprocal, Global stall, Resets, Register
map) and the specification (sections Units and Cluster).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - module
     - instance
     - function
   * - ``cgra_seq``
     - ``u_seq``
     - program store, program flow, step queue, issue, stall decision, bank and pilot pointer, collection and capture delay lines
   * - ``cgra_prog_store``
     - ``u_seq.u_store``
     - 128 steps of 48 flip-flops, one clock gate per step
   * - ``cgra_seq_fetch``
     - ``u_seq.u_fetch``
     - program counter, loop counter, pass counter
   * - ``cgra_seq_stall``
     - ``u_seq.u_stall``
     - the stall decision, two cycles ahead
   * - ``cgra_column_launch``
     - ``g_launch[c].u_launch``
     - the column's broadcast and context-write registers and its reset register
   * - ``cgra_sdist``, ``cgra_skid``
     - ``u_sdist``
     - ``s_axis`` skid buffer, 8-RE input buffer, per-column sample selection, section check
   * - ``cgra_scol``
     - ``u_scol``
     - 16-beat output FIFO and the ``m_axis`` output register
   * - ``cgra_prcp``, ``cgra_prcp_stage``
     - ``u_prcp``
     - pivot reciprocal: normalise, radix-4 restoring division, saturate
   * - ``cgra_pilot_mem``
     - ``u_pilot0``, ``u_pilot1``
     - ``fakeram_256x64`` (instance ``u_ram``) and the read holding register
   * - ``cgra_apb_slave``
     - ``u_apb_slave``
     - APB3 slave on ``pclk``, request side of the handshake
   * - ``cgra_apb_endpoint``
     - ``u_apb_endpoint``
     - ``clk`` side of the handshake and the reset flag
   * - ``cgra_apb_regs``
     - ``u_apb_regs``
     - register map, window writes, status and ``CYCLES``
   * - ``cgra_reset_fanout``
     - ``u_reset``
     - first reset register and the units' second one
   * - ``cgra_tile``
     - ``u_tile_r{R}c{C}``
     - the sixteen tiles; boundary link inputs are tied to 0
   * - ``cgra_clock_gate``, ``cgra_sync2``
     - (many)
     - clock gate and two-flop synchroniser wrappers

Every register is written in a synchronous ``always_ff`` block; the only
asynchronous inputs are ``pclk``-domain signals reaching ``cgra_sync2``.
``scan_out`` is tied to 0, ``scan_in`` is unused, ``scan_en`` goes only to the
tiles, and ``test_mode`` opens every clock gate.

Step timing
-----------

A cycle is unfrozen when the frozen register (``u_seq.frozen_q``, equal to
every tile's B stall bit) is 0. All offsets below count unfrozen cycles. Step
*k* is issued in cycle *t* when it is at the head of the step queue and the
cycle is unfrozen.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - cycle
     - event
     - how the RTL meets it
   * - *t*
     - issue
     - the queue head drives the sample selection, the pilot read and the pops; the launch registers take the step at the end of the cycle
   * - *t*\ +1
     - launch register
     - ``cgra_column_launch`` holds the step, its sample word, the pilot word of the last ``prd`` before it and the reciprocal result
   * - *t*\ +2
     - tile B register
     - one register stage from launch to every tile
   * - *t*\ +11
     - collection and pivot capture
     - an 11-stage delay line of ``issue``, ``col``, ``last``, ``pcap`` and ``pcol`` that advances only in unfrozen cycles; stage 11 writes the output FIFO and captures the pivot at the end of the cycle
   * - *t*\ +24
     - reciprocal in use
     - the result register of ``cgra_prcp`` changes at the end of *t*\ +23, so the step issued at *t*\ +24 is the first to launch with it

Sequencer
---------

Program flow
~~~~~~~~~~~~

``cgra_seq_fetch`` walks the program in order and applies the loop and pass
rules of the interface document (sections Loops and Passes). A ``lbeg`` step
loads the loop counter with its own ``count`` unless it was reached from its
own loop's ``lend``. A ``lend`` step jumps to the last ``lbeg`` step while the
counter is above 0. A step that carries both ``lend`` and ``wrap`` jumps back
while the loop runs and takes the ``wrap`` when it falls through. A ``wrap``
step decrements the pass counter, loaded at ``START`` with ``RB_COUNT`` (0
counts as 1), and either continues at ``WRAP_STEP`` or ends the fetch. A
program without a ``wrap`` step runs on from step 127 to step 0 and never ends.

The fetch runs up to three steps ahead of issue. The step queue holds the
steps of this cycle (the head) and of the next two, each with the number of
input REs it needs: its highest sample slot plus one when ``skind`` is 1, or
its pop count if that is larger. The last entry's number is found from its
queue register, not from the program store's read, and moves up with the
step. The queue shifts in each cycle that issues,
and while it fills after ``START``.

Issue
~~~~~

In the issue cycle the head step drives:

- the sample selection of every column in ``cgra_sdist`` and the pop of the
  input buffer at the end of the cycle;
- a read of both pilot memories at the pilot pointer, or at ``PILOT_BASE``
  when ``prew`` is set, and the pointer's increment;
- the bank: ``bc_bank`` is the bank register XOR ``swap``, and the register
  takes the new value;
- the first stage of the collection and capture delay lines.

``START`` clears the bank, loads the pilot pointer from ``PILOT_BASE`` and
restarts the fetch at step 0. The launch registers take the pilot word in the
first unfrozen cycle after a ``prd`` step, so each step carries the word read
by the last ``prd`` step before it.

``BUSY`` is 1 while the fetch runs, while the queue holds a step, or while the
delay line holds an issued step, so it falls 12 unfrozen cycles after the last
issue. ``CYCLES`` counts the unfrozen cycles in which ``BUSY`` is 1.

Global stall
------------

The decision is made in cycle *t* for cycle *t*\ +2. It is registered into the
stall bit of every column's launch register and into a copy in the sequencer
(cycle *t*\ +1); the copy is registered again into the frozen register (cycle
*t*\ +2), which equals the tiles' B stall bit. The frozen register holds the
issue, the queue, the fetch, the launch registers' other fields, the input
buffer's head, the output FIFO's write side, the delay lines, the pilot read
path and the reciprocal pipeline on the same edge as the tiles. Only the
stall registers themselves are never held. The skid buffer and the input
buffer keep filling from ``s_axis``, and the output FIFO keeps draining to
``m_axis``.

The two stall registers tell how many of cycles *t* and *t*\ +1 are unfrozen
(0 to 2), which fixes the step that cycle *t*\ +2 would issue (queue entry 0, 1
or 2) and the steps issued before it. The cluster freezes in *t*\ +2 when any
of these holds:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - term
     - condition
   * - input
     - the REs that step needs, plus the pops of the steps issued in *t* and *t*\ +1, exceed the REs that the input buffer holds now or surely takes before *t*\ +2: the skid buffer's head in *t* and its second entry in *t*\ +1, each while the buffer has room
   * - output
     - the beats in the output FIFO, plus the collect beats written in *t*, *t*\ +1 and *t*\ +2, exceed 16 (beats leaving on ``m_axis`` meanwhile are not counted)
   * - priming
     - the queue is filling after ``START`` and its head is still empty
   * - idle
     - nothing is in the queue and no issued step will still be in the delay line in *t*\ +2

Both data terms count only what is certain, so the decision is conservative
and a frozen cycle never loses or repeats a beat. Every input of the decision
comes from a register. The ``s_axis`` transfer of cycle *t* is not counted:
after the port's 460 ps input budget it cannot reach the five stall registers
within the cycle (run cluster-004). An RE taken in *t* counts from *t*\ +1
on, and the input buffer's write in a full cycle that pops (see `Input
buffer`_) keeps the buffer far enough ahead that the plain workload run
still spends no cycle frozen after its ``START`` writes.

Each term is found in parallel for all three counts of unfrozen cycles,
and the two stall registers select among the three results last, so that
they drive only that select and not the adders and comparisons in front of
it. After placement at SS the launch registers' stall bits have +75.7 ps of
setup slack (run cluster-005), against -71.9 ps with the transfer counted
(run cluster-004).

The cluster is frozen whenever it is idle, so ``START`` begins with frozen
cycles while the queue fills; these are not counted in ``CYCLES``, and step 0
issues in the first unfrozen cycle. A run of *N* issued steps therefore reads
``CYCLES`` = *N* + 11.

Input buffer
------------

``cgra_skid`` registers ``s_axis`` (data and ``tuser``) in a two-entry skid
buffer whose ``tready`` is a register. The input buffer behind it holds 8 REs
in flip-flops with one clock gate per RE, a head and a tail pointer and a
count. It takes a beat from the skid buffer whenever the count is below 8,
and also at 8 in an issue cycle that pops: the step reads the head entry in
that cycle, and the edge that frees it writes it. Without that write, a data
block's pops would meet a full buffer, the skid buffer's registered
``tready`` would fall for a cycle, and the stream would fall behind the data
runs' one RE a cycle. Pops move the head at the end of the issue cycle.

Column *c* selects the word of antenna ``ssel[4c+1:4c]`` of the RE at head +
``ssel[4c+3:4c+2]`` when ``skind`` is 1, ``NOISE_VAR`` when ``skind`` is 2, and
0 otherwise. A popped RE whose ``tuser`` differs from the step's ``psec`` sets
``FRAME_ERR`` one cycle later. ``s_axis_tlast`` is not used: the program
carries the sections in ``pop`` and ``psec``, and the interface gives
``tlast`` no further check.

Output FIFO
-----------

``cgra_scol`` writes the four words of ``lnk_e_o`` of tiles r0c3 to r3c3 and the
step's ``last`` bit into one of 16 beats (one clock gate per beat) at the end
of the collect cycle. An output register behind the FIFO drives
``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tvalid``, with a skid register
beside it. A beat leaves the FIFO when the skid register is empty; it goes to
the output register when that is empty or taken, else to the skid register,
and the skid register's beat follows into the output register when that
drains. ``m_axis_tvalid`` never falls without a transfer. The output
register has no reset and loads only with a beat, so ``m_axis_tlast`` is its
last bit ANDed with the register's valid bit: 0 while no beat waits, and known
once the unit reset has acted. ``m_axis_tready``
reaches only the output and skid registers: the FIFO's read side and the
clock gates' enables come from registers, since the port's outside budget
(410 ps) left too little of the cycle for the read pointer and a clock gate's
enable (run cluster-014). The stall decision reads the count of the 16 beats;
the output and skid registers are not counted.

Pilot memories
--------------

A ``prd`` step reads both memories in its issue cycle (``ce_in`` = 1), and the
macros' outputs are valid in the next cycle. When that cycle is frozen, the
holding register of ``cgra_pilot_mem`` saves the word at its end, because the
macro's output is undefined after an edge with ``ce_in`` low; the wrapper then
serves the held word until the first unfrozen cycle has passed it to the
launch registers. APB writes reach the macros through the register block's
write registers only while ``BUSY`` is 0, when no read is issued.

Reciprocal unit
---------------

``cgra_prcp`` is a fixed pipeline that advances in every unfrozen cycle, so it
takes a new pivot every cycle and never reorders results.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - stage
     - loaded at the end of
     - work
   * - capture
     - *t*\ +11
     - I half of ``lnk_s_o`` of tile r0c\ ``pcol``
   * - normalise
     - *t*\ +12
     - error flag for a pivot at or below 0; *k* leading zeros below bit 14; *m* = *p* << *k*; *e* = *k* + 1
   * - triple
     - *t*\ +13
     - 3\ *m* for the divisor multiples
   * - pad
     - *t*\ +14
     - no logic; sets the latency of the interface document
   * - digit 1 to 8
     - *t*\ +15 to *t*\ +22
     - radix-4 restoring division of 2^30 + *m* by 2\ *m*: the partial remainder times 4 plus two numerator bits is compared with 2\ *m*, 4\ *m* and 6\ *m*, giving two quotient bits a cycle
   * - result
     - *t*\ +23
     - *r* = min(32767, quotient), or 32767 and *e* = 15 on error; held until the next result

The +\ *m* in the numerator is the round half up of 2^29 / *m*. ``PIVOT_ERR`` is
set from the selected link word in the capture cycle itself, so the last
steps of a program report it before ``BUSY`` falls. Because the pipeline also
advances in the 11 drain cycles after a program's last issue, a pivot captured
within the last 13 steps of a program reaches the next program 11 steps
earlier than a count of issued steps alone would give. A reset clears the
result to 0.

APB bridge
----------

Handshake
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - signal
     - from
     - to
     - scheme
   * - ``request``
     - ``pclk``
     - ``clk``
     - ``cgra_sync2`` in ``u_apb_endpoint``
   * - ``request_address``, ``request_data``, ``request_write``
     - ``pclk``
     - ``clk``
     - held while ``request`` is 1; used only by the access strobe, which follows from the synchronised request
   * - ``acknowledge``
     - ``clk``
     - ``pclk``
     - ``cgra_sync2`` in ``u_apb_slave``
   * - ``reset_flag``
     - ``clk``
     - ``pclk``
     - ``cgra_sync2`` in ``u_apb_slave``
   * - ``response_data``, ``response_error``
     - ``clk``
     - ``pclk``
     - held while ``acknowledge`` is 1; taken only when the synchronised acknowledge is 1

The ``pclk`` side raises the request in the access phase of a transfer, and
only while the synchronised acknowledge is 0. The ``clk`` side performs the
access in the first cycle in which the synchronised request is 1, the
acknowledge is 0, the reset flag is 0, the register block is out of reset
and the ``rst_n`` pin is high;
it saves the read data and the error bit and raises the acknowledge. The
``pclk`` side then drops the request and drives ``apb_pready`` for one cycle with
the saved response; the acknowledge falls once the request is seen low. An
access takes about six ``pclk`` cycles.

``cgra_sync2`` has no reset. Its output follows its input within two edges,
and the ``pclk`` copy of the acknowledge must keep following the ``clk`` side
across a ``presetn``, or a stale acknowledge would complete the next access.
The acknowledge and the response registers are not reset either: an access
performed just before ``rst_n`` falls still completes with its own response,
and the acknowledge falls with the request even in reset.

Reset flag
~~~~~~~~~~

The reset of the ``clk`` domain sets the flag. After the reset ends the flag
holds for 12 more cycles and then clears in the first cycle in which the
request is seen low, so it clears no earlier than the 14th edge after the
first edge that samples ``rst_n`` high (14.2 to 15.3 ns after ``rst_n`` rises
at 983.04 MHz). A request that the ``clk`` side sees before then keeps the
flag set, is never performed, and ends with ``apb_pslverr`` = 1 once the
``pclk`` side sees the synchronised flag. The request is raised one ``pclk``
period after the setup edge, and the hold makes a reset that holds the setup
edge still catch it, while the request of an access whose ``psel`` rises
after ``rst_n`` rises arrives after the flag has cleared. The ``pclk`` side ignores the two flag samples taken
before its request can have reached the ``clk`` side, because they may still
show a reset that ended before the transfer began.

Reset cases
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - ``rst_n`` while an access waits (request 1, not yet performed)
     - the access is not performed: the pin holds it off on every edge that samples ``rst_n`` low, and the unit reset sets the flag two edges later; the flag stays set while the request is 1; ``apb_pslverr`` = 1; works for a pulse of 8 cycles at any ``pclk`` phase, because the flag outlasts the pulse
   * - ``rst_n`` low at the setup edge, or after it and before the request
     - the request finds the flag set and the access ends with ``apb_pslverr`` = 1; this also holds when the first edge that samples ``rst_n`` high comes up to about 2 ns before the setup edge
   * - ``rst_n`` after the access was performed
     - the acknowledge survives the reset; normal response
   * - first access after ``rst_n`` rises
     - an access whose ``psel`` rises after ``rst_n`` rises completes normally: its request reaches the ``clk`` side after the flag has cleared
   * - ``presetn`` alone
     - the slave returns to idle and drops the request; the ``clk`` side performs the access if it had seen the request (once) and not otherwise; the next request waits until the old acknowledge has fallen
   * - stream ports in reset
     - ``s_axis_tready`` and ``m_axis_tvalid`` are registers that reset to 0, ANDed with the ``rst_n`` pin inside ``cgra_skid`` and ``cgra_scol`` so that no transfer happens on an edge that samples ``rst_n`` low, the first edge after power-up included; the skid buffer takes a beat only when the port shows ready; ``s_axis_tready`` rises at the third edge that samples ``rst_n`` high
   * - ``apb_pready`` in ``presetn``
     - a register that the first ``pclk`` edge sampling ``presetn`` low clears; it can be 1 on that edge and on the first edge after power-up

Register block
--------------

``cgra_apb_regs`` decodes the word address, computes the read data and the
error bit from the held address, and applies a write in the access cycle. The
register map is that of the interface document. The following choices lie
within it:

- Addresses not listed read 0 and end with ``apb_pslverr`` = 1.
- The write-only registers (``CTRL``, ``PROG_LO``, ``PROG_HI``, ``CTX_LO``,
  ``CTX_HI``, ``PILOT_LO``, ``PILOT_HI``) read 0 without error; a write to a
  read-only register (``ID``, ``CYCLES``, ``STATUS`` bit 0) is ignored without
  error.
- The windows are the six low and high data registers. A write to one of them
  while ``BUSY`` is 1 ends with ``apb_pslverr`` = 1 and changes nothing; the
  address registers may be written at any time.
- ``PILOT_HI`` increments ``PILOT_ADDR`` bits [7:0] and keeps bit 8.
- A high-word write leaves through registers: the program store, the column
  launch registers of the addressed tile (then the tile's context store) and
  the pilot memory take it one cycle after the access.
- A sticky bit set by the hardware in the cycle of its ``W1C`` clear stays
  set, and ``START`` is taken only while ``BUSY`` is 0.

Resets
------

``rst_n`` is registered once in ``cgra_reset_fanout``. A second register
drives the top's units, and each column launch holds a second register that
drives its own registers and the column's four tiles, so every unit leaves
reset on the same cycle. The column and stall registers of the four columns
and the sequencer's copy of the stall bit are marked ``keep``, so that
synthesis does not merge them (a flattened Yosys run without it merged them).
Every clock gate in front of a register with a reset is enabled in reset.

The program store, the input buffer and output FIFO contents, the pilot words,
the sample and reciprocal fields of the launch registers and the held low
words have no reset; every control bit that decides a write, a transfer or a
stall has one.

Size
----

Yosys 0.69 (``read_slang``, ``synth -flatten``, ``dfflibmap`` and ``abc -D 1017``
on the ASAP7 RVT SS libraries, tiles and SRAM macros as black boxes) gives
26,110 cells for the top's own logic, of which 12,109 are flip-flops and 170
clock gates. The limit of the specification is 28,000. The storage that the
interface fixes makes up most of it. The three wide reads (program store,
input buffer words, output FIFO head) are written as one-hot AND-OR trees,
which map to about half the cells of a mux tree (26,110 cells against 32,695
in the same run with mux trees).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - unit
     - cells
     - flip-flops
     - main content
   * - ``cgra_seq``
     - 11,386
     - 6,389
     - program store and its 128-to-1 read
   * - ``cgra_sdist``
     - 5,155
     - 1,304
     - input buffer and four 32-to-1 word selections
   * - ``cgra_scol``
     - 3,568
     - 2,207
     - output FIFO and its 16-to-1 read
   * - ``cgra_prcp``
     - 3,176
     - 573
     - eight digit stages of three 18-bit subtractors
   * - ``cgra_column_launch`` (x4)
     - 279 each
     - 265 each
     - broadcast and context-write registers
   * - APB bridge and registers
     - 1,899
     - 449
     - register map, handshake, ``CYCLES``
   * - ``cgra_pilot_mem`` (x2)
     - 264 each
     - 66 each
     - holding register

Each unit was synthesised alone for its row, so the rows add up to slightly
more than the flattened total. These are synthesis figures before placement
and buffering.

Verification
------------

The RTL was run in Verilator 5.046 against the cluster bench with the real
tiles and the model's cases ``regs``, ``pivots``, ``backsub`` and ``workload``.
The plain runs and the runs with 50 % input gaps and 50 % back-pressure pass.
Of the reset runs, ``clk_reset`` passes for ``pivots`` and ``backsub`` and
``apb_reset`` for ``pivots``; the others stop on conditions of the bench and
the cases rather than on a response of the design: in ``regs`` the replay
after the pulses skips the address registers that the case reads back
afterwards, in ``regs`` and ``backsub`` the bench reports that the program
ended before its check of the error responses while ``BUSY``, and in
``workload`` the bench waits for output beats after the first ``START``, whose
program writes none. The plain ``workload`` run prints ``FIGURE cycles_per_re
1.930`` and spends no cycle frozen after the 10 frozen cycles that follow its
two ``START`` writes. The four-state reset run of the final netlist
(``make cluster-fourstate``; verification document) finds all five control
outputs, ``m_axis_tlast`` included, at 0 or 1 once their resets have acted
(run cluster-026).
