Interface of the cluster and the tile
=====================================

This document gives what you see at the ports and registers of ``cgra_cluster``
and of its hardened block ``cgra_tile``, fully enough to verify either from it.
Times are counted in ``clk`` cycles in which the cluster is not frozen (see
`Global stall`_), so every latency below holds with or without stalls.

Cluster ports
-------------

All ``clk`` ports are sampled and launched on the rising edge of ``clk``. The
APB ports are on ``pclk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - ---
     - compute clock, 983.04 MHz (SDC period 1.0172 ns)
   * - ``rst_n``
     - in
     - 1
     - clk
     - synchronous reset of the ``clk`` domain, active low, at least 8 cycles
   * - ``pclk``
     - in
     - 1
     - ---
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - pclk
     - synchronous reset of the ``pclk`` domain, active low, at least 2 cycles
   * - ``s_axis_tdata``
     - in
     - 128
     - clk
     - one resource element (RE): antenna *a* in bits [32a+31:32a]
   * - ``s_axis_tuser``
     - in
     - 1
     - clk
     - 1 on a pilot (DMRS) RE, 0 on a data RE
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - 1 on the last RE of a section (pilot or data)
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - AXI4-Stream valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - AXI4-Stream ready; registered; 0 in reset
   * - ``m_axis_tdata``
     - out
     - 128
     - clk
     - one equalised RE: layer *l* in bits [32l+31:32l]
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - 1 on the last RE of a resource block's data section; 0 while no beat waits in the output register, so known after reset
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - AXI4-Stream valid; registered; 0 in reset
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - AXI4-Stream ready
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - transfer error, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - ---
     - scan shift enable (0 in ``func``, 1 in ``shift``)
   * - ``test_mode``
     - in
     - 1
     - ---
     - opens every clock gate (0 in ``func``, 1 in ``shift``)
   * - ``scan_in``
     - in
     - 9
     - ---
     - chains 0 to 7 on ``clk``, chain 8 on ``pclk``
   * - ``scan_out``
     - out
     - 9
     - ---
     - chain outputs; tied low in the RTL, connected by scan insertion

AXI4-Stream transfers follow the AMBA rules: a beat moves on a rising edge with
``tvalid`` and ``tready`` both high, and ``m_axis_tvalid`` never falls without
a transfer once raised. ``s_axis_tready`` is low while ``rst_n`` is low and in
the first cycle after it rises.

Tile ports
----------

``cgra_tile`` has no parameter that the cluster overrides. Every output comes
from a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock and synchronous reset, active low (from the cluster's reset fan-out register)
   * - ``lnk_n_i``, ``lnk_e_i``, ``lnk_s_i``, ``lnk_w_i``
     - in
     - 32 each
     - link inputs from the north, east, south and west neighbour (0 at the array's edge)
   * - ``lnk_n_o``, ``lnk_e_o``, ``lnk_s_o``, ``lnk_w_o``
     - out
     - 32 each
     - link output registers toward each neighbour
   * - ``bc_valid``
     - in
     - 1
     - the step is an operation (0: a bubble that changes no state)
   * - ``bc_stall``
     - in
     - 1
     - global stall, launched two cycles ahead of the frozen cycle
   * - ``bc_ctx``
     - in
     - 4
     - context index
   * - ``bc_bank``
     - in
     - 1
     - compute half of the register file
   * - ``bc_offset``
     - in
     - 4
     - register-file address offset
   * - ``bc_sample``
     - in
     - 32
     - the column's sample word
   * - ``bc_pilot``
     - in
     - 128
     - four pilot words, lane *k* in bits [32k+31:32k]
   * - ``bc_rcp_mant``
     - in
     - 16
     - reciprocal mantissa, Q1.15, unsigned in [0.5, 1)
   * - ``bc_rcp_exp``
     - in
     - 5
     - reciprocal exponent, two's complement
   * - ``cfg_we``
     - in
     - 1
     - write ``cfg_wdata`` into context ``cfg_addr`` at the next edge, also while ``rst_n`` is low; the context store has no reset
   * - ``cfg_addr``
     - in
     - 4
     - context index
   * - ``cfg_wdata``
     - in
     - 64
     - context word
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as at the cluster
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - tile scan chains; ``scan_out`` tied low in the RTL

Words and arithmetic
--------------------

A complex word is 32 bits: I in [31:16] and Q in [15:0], each a two's
complement Q1.15 number. The specification gives the tile operation, the
writeback rule and the reciprocal in full (section Arithmetic); they are
summarised here for the port-level view.

- An operation computes ``acc = base +/- A'B'`` on the 40-bit accumulators
  ``acc_i`` and ``acc_q`` (Q10.30, wrapping), where ``base`` is the
  accumulator, zero, or the addend ``C`` times 2^15.
- A writeback returns ``sat16(floor((acc + floor(2^(14+s))) / 2^(15+s)))``
  for each half, with the shift ``s`` in [-15, 15].
- A reciprocal of a pivot ``p`` (the I half of a link word, Q1.15) gives a
  mantissa ``r`` and an exponent ``e`` with ``1/p`` approximately
  ``r * 2^(e-15)``.

Context word (64 bits)
----------------------

Each tile holds 16 context words, written only through ``cfg_*``. Operand
source codes (``asel``, ``bsel``, ``csel``, ``fsel``, ``psrc``): 0 register-file
read port of that operand (port a for ``fsel`` and ``psrc``), 1 ``lnk_n_i``,
2 ``lnk_e_i``, 3 ``lnk_s_i``, 4 ``lnk_w_i``, 5 ``bc_sample``, 6 pilot lane
``lane`` of ``bc_pilot``, 7 the reciprocal as the word {``bc_rcp_mant``, 16'h0000}.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - meaning
   * - [1:0]
     - ``acc``
     - 0 hold (no product), 1 accumulate (``base`` = accumulator), 2 clear (``base`` = 0), 3 addend (``base`` = C * 2^15)
   * - [2]
     - ``neg``
     - subtract the product instead of adding it
   * - [5:3]
     - ``asel``
     - source of operand A
   * - [8:6]
     - ``bsel``
     - source of operand B
   * - [11:9]
     - ``csel``
     - source of addend C
   * - [12]
     - ``cja``
     - conjugate A (negate its Q half)
   * - [13]
     - ``swa``
     - swap the I and Q halves of A (applied before ``cja``)
   * - [14]
     - ``cjb``
     - conjugate B
   * - [15]
     - ``swb``
     - swap B (applied before ``cjb``)
   * - [17:16]
     - ``lane``
     - pilot lane for source code 6
   * - [22:18]
     - ``ra``
     - read address of port a
   * - [27:23]
     - ``rb``
     - read address of port b
   * - [32:28]
     - ``rc``
     - read address of port c
   * - [33]
     - ``off``
     - add ``bc_offset`` to the index of ``ra``, ``rb``, ``rc``, ``wa`` and ``paddr``
   * - [34]
     - ``wb``
     - write the writeback word into the register file through port 0
   * - [39:35]
     - ``wa``
     - port 0 write address
   * - [43:40]
     - ``lwb``
     - link output registers (bit 0 north, 1 east, 2 south, 3 west) that take the writeback word
   * - [47:44]
     - ``shift``
     - writeback shift, two's complement, -8 to 7
   * - [48]
     - ``uexp``
     - subtract ``bc_rcp_exp`` from the shift
   * - [51:49]
     - ``fsel``
     - source of the forwarded word
   * - [55:52]
     - ``fmask``
     - link output registers that take the forwarded word (0: no forward)
   * - [56]
     - ``pen``
     - write port 1 enable
   * - [59:57]
     - ``psrc``
     - source of the port 1 word
   * - [63:60]
     - ``paddr``
     - port 1 index within the load half

Register-file addresses. A 5-bit address ``{h, i}`` names half ``h XOR bank``
and index ``i`` (0 to 15) within it; with ``off`` set the index is
``(i + bc_offset) mod 16``. ``bank`` is the ``bc_bank`` value that travelled
with the step, so half 0 is the compute half and half 1 the load half. Port 1
always writes the load half. ``RF_DEPTH`` is 32 in the cluster (the
default); with a smaller depth, an index at or beyond ``RF_DEPTH/2`` reads as
0 and is not written.

Step timing in the tile. A step that enters B in cycle *t* reads its context in
B (*t*) and its operands in R (*t*+2); a write with ``cfg_we`` in cycle *t* is
not seen by it. A forward and a port 1 write take effect at the end of R: the
forwarded word is on the link output in *t*+3, and a step one later reads the
port 1 entry. The writeback takes effect at the end of W (*t*+8): the word is
on the link output in *t*+9 and a step seven later reads the port 0 entry. When
a writeback and a forward name the same link output in one cycle, the writeback
is taken. When both write ports name the same entry in one cycle, port 0 is
taken. The writeback word is that of the accumulator after the step's own
operation (``acc`` = 0 writes the held accumulator).

Sequencer step (48 bits)
------------------------

The program store holds 128 steps. From ``START`` the sequencer issues one step
per unfrozen cycle, from step 0.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - bits
     - field
     - meaning
   * - [3:0]
     - ``ctx``
     - context index broadcast to every tile
   * - [4]
     - ``valid``
     - 1: the tiles execute the context; 0: a bubble
   * - [5]
     - ``swap``
     - toggle the compute half; this step is the first on the new half
   * - [9:6]
     - ``offset``
     - broadcast address offset
   * - [11:10]
     - ``skind``
     - sample field: 0 zero, 1 input-buffer words, 2 ``NOISE_VAR`` on every column, 3 zero
   * - [27:12]
     - ``ssel``
     - per column *c*, bits [12+4c+3:12+4c] = {slot[1:0], antenna[1:0]}: the word of antenna ``antenna`` of the RE ``slot`` places behind the head of the input buffer
   * - [30:28]
     - ``pop``
     - REs released from the head of the input buffer after this step (0 to 4)
   * - [31]
     - ``psec``
     - the REs this step pops are expected to be pilot REs (``tuser`` = 1); a mismatch sets ``FRAME_ERR``
   * - [32]
     - ``prd``
     - read both pilot memories at the pilot pointer, then increment the pointer
   * - [33]
     - ``prew``
     - load the pilot pointer from ``PILOT_BASE`` before this step's read
   * - [34]
     - ``col``
     - collect a result beat (see `Result collection`_)
   * - [35]
     - ``last``
     - the collected beat carries ``m_axis_tlast``
   * - [36]
     - ``pcap``
     - capture a pivot (see `Pivot reciprocal`_)
   * - [38:37]
     - ``pcol``
     - column of the row-0 tile whose ``lnk_s_o`` is the pivot
   * - [39]
     - ``lbeg``
     - first step of a loop
   * - [40]
     - ``lend``
     - last step of a loop
   * - [46:41]
     - ``count``
     - loop count: the body runs ``count`` + 1 times
   * - [47]
     - ``wrap``
     - end of the program body: the sequencer goes on at ``WRAP_STEP`` while passes remain, else stops

Loops. The loop counter is loaded with ``count`` whenever the sequencer reaches
a ``lbeg`` step other than by its own loop's ``lend`` jumping back (a ``wrap``
reloads it). At a ``lend`` step with the counter above 0, the counter
decrements and the next step is the loop's ``lbeg`` step; at 0 the sequencer
falls through. A step may carry both ``lbeg`` and ``lend`` and then repeats
``count`` + 1 times. Loops do not nest.

Passes. ``RB_COUNT`` gives the number of passes through the body. At a
``wrap`` step the pass count decrements; if passes remain, the next step is
``WRAP_STEP``, else the sequencer stops issuing. ``BUSY`` stays 1 until the
last issued step has left the pipeline (12 cycles after its issue).

Pilot memory. Lanes 0 and 1 are the low and high words of ``u_pilot0``, lanes
2 and 3 those of ``u_pilot1``. The pilot field broadcast with step *k* is the
word pair read by the last ``prd`` step before *k*; it is held between reads.

Step timing at the cluster
--------------------------

Step *k* is issued in cycle *t*; it is in the launch register in *t*+1 and in
every tile's B register in *t*+2, so it is in R in *t*+4 and in W in *t*+10.
The sample and pilot words and the reciprocal fields that a step carries are
those in the launch register with it. The reset fan-out and the broadcast
have the same latency for all sixteen tiles.

Result collection
-----------------

A step with ``col`` set makes the stream collection take, in cycle *t*+11, the
four words on ``lnk_e_o`` of tiles r0c3 to r3c3 as one beat: layer *l* is the
word from row *l*. The beat enters the output FIFO (16 beats) and leaves on
``m_axis`` in order, with ``m_axis_tlast`` from the step's ``last`` bit.

Pivot reciprocal
----------------

A step with ``pcap`` set makes the reciprocal unit take, in cycle *t*+11, the
I half of ``lnk_s_o`` of tile r0c``pcol``. The new mantissa and exponent are
carried by every step issued 24 or more steps after the capturing step; the
steps in between carry the previous result. A pivot of zero or below returns
mantissa 32767 and exponent 15 and sets ``PIVOT_ERR``.

Global stall
------------

The cluster freezes as one: in a frozen cycle no pipeline register, accumulator,
link register, register-file entry, FIFO pointer on the consumed side,
sequencer state, pilot read register or reciprocal state changes. The input
buffer keeps filling from ``s_axis`` and the output FIFO keeps draining to
``m_axis`` in frozen cycles. The sequencer freezes the cluster when the step
about to be issued names an RE that the input buffer will not hold in time, or
when the output FIFO lacks room for every beat in flight. A stall never
changes a result or its order; it only delays it.

Resets
------

``rst_n`` alone. The ``clk`` domain returns to its reset state: the sequencer
stops, ``BUSY`` falls, the input buffer and the output FIFO empty,
``s_axis_tready`` and ``m_axis_tvalid`` are 0, link registers and accumulators
are 0, and the pilot pointer, the loop and pass counters, the sticky status
bits and the reciprocal result (mantissa and exponent) are 0. Configuration
registers return to their reset values. The program store, the context stores,
the register files and the pilot memories keep their contents. An APB access
that is waiting for the ``clk`` domain when ``rst_n`` is asserted, or that
starts while it is asserted, ends with ``apb_pslverr`` = 1 and no effect; this
holds for the shortest permitted pulse of 8 ``clk`` cycles at any phase of
``pclk``. The first access after ``rst_n`` rises completes normally.

``presetn`` alone. The APB slave returns to idle and drops any request it had
raised. A write that had reached the ``clk`` domain before ``presetn`` fell
has taken effect once; one that had not has no effect. The ``clk`` domain
keeps running. The first access after ``presetn`` rises completes normally.

Register map
------------

Every register lives in the ``clk`` domain and is reached through the APB
bridge, so each access takes a few ``pclk`` cycles of wait states. Addresses
not listed read 0 and end with ``apb_pslverr`` = 1. A write to the program,
context or pilot windows while ``BUSY`` is 1 ends with ``apb_pslverr`` = 1
and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - offset
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - R
     - 0x5B1C_0001
     - identification
   * - 0x004
     - ``CTRL``
     - W
     - 0
     - bit 0 ``START``: when ``BUSY`` is 0, start the program at step 0 with the pilot pointer at ``PILOT_BASE`` and the bank at 0; ignored while ``BUSY`` is 1
   * - 0x008
     - ``STATUS``
     - R/W1C
     - 0
     - bit 0 ``BUSY`` (read only), bit 1 ``PIVOT_ERR``, bit 2 ``FRAME_ERR``; writing 1 clears a sticky bit
   * - 0x00C
     - ``RB_COUNT``
     - R/W
     - 1
     - passes through the program body, bits [15:0] (0 counts as 1)
   * - 0x010
     - ``WRAP_STEP``
     - R/W
     - 0
     - step taken after a ``wrap`` step, bits [6:0]
   * - 0x014
     - ``NOISE_VAR``
     - R/W
     - 0
     - complex word put on the sample fields by ``skind`` = 2
   * - 0x018
     - ``PILOT_BASE``
     - R/W
     - 0
     - pilot pointer start, bits [7:0]
   * - 0x01C
     - ``CYCLES``
     - R
     - 0
     - unfrozen cycles since the last ``START``, bits [31:0], saturating
   * - 0x020
     - ``PROG_ADDR``
     - R/W
     - 0
     - step index for the program window, bits [6:0]
   * - 0x024
     - ``PROG_LO``
     - W
     - ---
     - step bits [31:0], held
   * - 0x028
     - ``PROG_HI``
     - W
     - ---
     - step bits [47:32] from bits [15:0]; writes the held word to step ``PROG_ADDR`` and increments ``PROG_ADDR``
   * - 0x030
     - ``CTX_ADDR``
     - R/W
     - 0
     - bits [3:0] context index, bits [7:4] tile index (row * 4 + column)
   * - 0x034
     - ``CTX_LO``
     - W
     - ---
     - context bits [31:0], held
   * - 0x038
     - ``CTX_HI``
     - W
     - ---
     - context bits [63:32]; writes the held word into the addressed tile and context
   * - 0x040
     - ``PILOT_ADDR``
     - R/W
     - 0
     - bits [7:0] word address, bit 8 memory (0 ``u_pilot0``, 1 ``u_pilot1``)
   * - 0x044
     - ``PILOT_LO``
     - W
     - ---
     - pilot word bits [31:0], held
   * - 0x048
     - ``PILOT_HI``
     - W
     - ---
     - pilot word bits [63:32]; writes the held word into the addressed memory and increments the word address

Requests that meet. ``START`` and a ``wrap`` that ends the last pass in the
same cycle: the program stops and the ``START`` is ignored, because ``BUSY``
was 1 when it arrived. A ``W1C`` write to ``STATUS`` in the cycle in which the
hardware sets the same bit leaves the bit set. ``PROG_HI`` written at step 127
wraps ``PROG_ADDR`` to 0.
