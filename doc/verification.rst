Verification
============

The reference model writes every bench's vectors into ``tests/cases/``, and
the benches compare the design with them bit for bit. Each vector file is a
``$readmemh`` file, one vector a line, most significant bit first, padded with
zero bits at the top to a whole number of hex digits. Its first line is a
comment that names the generator and the command that wrote it.

Tile vectors
------------

A tile case is the folder ``tests/cases/tile/NAME/``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - file
     - content
   * - ``meta.hex``
     - line 0: number of cycles N
   * - ``stim.hex``
     - N lines of 392 bits (98 hex digits): {2'b0, rst_n, cfg_we, cfg_addr[3:0], cfg_wdata[63:0], bc_valid, bc_stall, bc_ctx[3:0], bc_bank, bc_offset[3:0], bc_sample[31:0], bc_pilot[127:0], bc_rcp_mant[15:0], bc_rcp_exp[4:0], lnk_n_i[31:0], lnk_e_i[31:0], lnk_s_i[31:0], lnk_w_i[31:0]}
   * - ``expect.hex``
     - N lines of 136 bits (34 hex digits): {4'b0, check[3:0], lnk_n_o, lnk_e_o, lnk_s_o, lnk_w_o}; ``check`` bit 3 enables the comparison of ``lnk_n_o``, bit 2 ``lnk_e_o``, bit 1 ``lnk_s_o``, bit 0 ``lnk_w_o``

Line *n* of ``stim.hex`` is sampled by the tile at rising edge *n*. Line *n*
of ``expect.hex`` is the value of the link outputs in the cycle after edge
*n*. The bench applies line *n* between edges *n*-1 and *n*, and compares
between edges *n* and *n*+1.

Cluster vectors
---------------

A cluster case is the folder ``tests/cases/cluster/NAME/``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - file
     - content
   * - ``meta.hex``
     - line 0: APB operations, line 1: input beats, line 2: output beats
   * - ``apb.hex``
     - 48 bits (12 hex digits) per operation: {op[3:0], addr[11:0], data[31:0]}
   * - ``s_axis.hex``
     - 132 bits (33 hex digits) per input beat: {2'b0, tlast, tuser, tdata[127:0]}
   * - ``m_axis.hex``
     - 132 bits (33 hex digits) per expected output beat: {3'b0, tlast, tdata[127:0]}

APB operation codes: 1 write ``data`` to ``addr``; 2 read ``addr`` and compare
with ``data``; 3 wait until ``STATUS.BUSY`` is 0 (polling ``STATUS``); 4 wait
``data`` ``pclk`` cycles; 5 read ``addr``, compare with ``data`` and print
``FIGURE NAME_cycles VALUE``, where NAME is the case's name; 6 write ``data``
to ``addr`` expecting ``apb_pslverr`` = 1; 7 read ``addr`` expecting
``apb_pslverr`` = 1 and read data 0. The bench runs
the APB operations in order while it streams the input beats from the start
of the run; a run passes when every output beat has arrived and matched, every
APB comparison has matched and no response was ``apb_pslverr`` where none was
expected.

Benches and runs
----------------

Two self-checking benches compare the RTL with the vectors above.
``tb/tile/cgra_tile_tb.sv`` drives ``cgra_tile``, and
``tb/cluster/cgra_cluster_tb.sv`` drives ``cgra_cluster`` through its APB and
stream ports. The sign-off tool builds each bench with Verilator
(``--binary --timing``), runs every plusargs entry of the design description
(``designs/cgra_tile.json`` and ``design.json``) from the project's root, and
appends ``+period_ns`` with the ``clk`` period. A run passes when its last
line is ``BENCH PASS``. Each failure is printed on its own line, starting
with ``ERROR:`` or ``MISMATCH``, and the run then ends with ``BENCH FAIL``.
The benches read their vectors with ``$readmemh``, write no file and do not
reach inside the design.

You run both benches with::

    signoff run signoff/cgra_tile.toml --only design,bench --out build/bench/tile
    signoff run signoff/cgra_cluster.toml --only design,bench --out build/bench/cluster

Each run's log is ``OUT/bench/run.NAME.log``. The file ``run.NAME.log.cmd``
next to it repeats that run alone.

Tile bench
~~~~~~~~~~

The bench applies line *n* of ``stim.hex`` on the falling edge before rising
edge *n*. It compares the outputs whose ``check`` bit is set on the falling
edge after rising edge *n*. ``test_mode``, ``scan_en`` and ``scan_in`` are
held at 0. Before the first edge, the bench checks that ``meta.hex`` gives
1 to 65,536 cycles and that both vector files hold exactly that many lines
with zero padding bits. A case that enables no comparison fails. Each of the
first 20 mismatches prints the cycle, the port, the expected and the received
word, and the stimulus line. A watchdog ends the run 100 cycles after the last
line.

The cases are those of the model document (section Tile cases). Every case
compares all four links in every cycle.

.. list-table:: Tile runs, ``signoff run signoff/cgra_tile.toml --only design,bench`` at commit b1207bc
   :header-rows: 1
   :widths: 18 50 10 12 10

   * - run
     - covers
     - cycles
     - comparisons
     - CPU (s)
   * - ``+case=ops``
     - every accumulate mode, operand source, swap and conjugate (DR-1)
     - 1677
     - 6708
     - 0.028
   * - ``+case=writeback``
     - every shift, ties of both signs, saturation edges and the 40-bit wrap (DR-6)
     - 3389
     - 13556
     - 0.077
   * - ``+case=stall``
     - stalls entered and released at every pipeline phase (DR-3, R2-2)
     - 1247
     - 4988
     - 0.030
   * - ``+case=bank``
     - bank swaps, offsets and both register-file write ports
     - 1259
     - 5036
     - 0.030
   * - ``+case=links``
     - forwards and writebacks on the four links and their collisions
     - 1097
     - 4388
     - 0.019
   * - ``+case=reset``
     - resets in mid-operation, with a step and a stall offered in reset (DR-3)
     - 1070
     - 4280
     - 0.029

The six runs took 0.21 s of CPU time together (figure
``rtl_simulation_s``).

Cluster bench
~~~~~~~~~~~~~

The bench has four parts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - function
   * - ``cgra_cluster_tb.sv``
     - clocks (``clk`` from ``+period_ns``, default 1.0172 ns; ``pclk``
       10.0 ns), resets, the case's APB operations, the directed runs, the
       watchdog and the verdict
   * - ``cluster_apb_master.sv``
     - APB3 master on ``pclk``: setup and access phases, back-to-back
       transfers, a time-out of 100 ``pclk`` cycles on ``apb_pready``, and
       a transfer dropped when ``presetn`` is sampled low
   * - ``cluster_stream_source.sv``
     - ``s_axis`` source: offers beat 0 together with the release of
       ``rst_n`` and the next beat after each transfer, with random gaps of
       ``+gap_pct`` percent between beats
   * - ``cluster_stream_sink.sv``
     - ``m_axis`` sink: ``m_axis_tready`` low in ``+bp_pct`` percent of the
       cycles; compares every beat with ``m_axis.hex`` in order

Every run starts with ``rst_n`` low for 16 ``clk`` cycles and ``presetn``
low for 4 ``pclk`` cycles, streams ``s_axis.hex`` from the release of
``rst_n``, and runs ``apb.hex`` in order. Operation codes 1, 2, 5, 6 and 7
are single transfers whose ``apb_pslverr`` and read data are checked, 3 polls
``STATUS`` until ``BUSY`` is 0, and 4 waits. ``+gap_pct`` and ``+bp_pct``
draw from a 32-bit xorshift generator seeded by ``+seed``, so a run repeats
exactly. After the last operation the bench waits for every output beat and
then 200 more cycles, in which no beat may arrive.

The checks below hold in every run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - failure message names
   * - every ``m_axis`` beat equals the next line of ``m_axis.hex``, and no beat arrives beyond them
     - beat index, cycle, expected and received ``tlast`` and ``tdata``, each differing layer
   * - ``s_axis_tready`` and ``m_axis_tvalid`` are 0 on every ``clk`` edge that samples ``rst_n`` low, the first edge after power-up included, and on the edge after the last such edge, so no beat moves while ``rst_n`` is low, nor ``s_axis`` in the first cycle after it rises
     - the port, its value and the index of the low edge in the pulse, or the number of low edges before
   * - ``m_axis_tvalid`` never falls, and the beat never changes, while it waits for ``m_axis_tready``
     - cycle
   * - with ``+span_max=N``, the last output beat arrives at most N ``clk`` cycles after the first
     - beats, cycles between the first and the last beat, N
   * - no ``m_axis`` beat before the ``START`` write of the current run
     - cycle
   * - the beat offered with the release of ``rst_n`` is taken within 16 cycles
     - cycle
   * - every APB transfer ends within 100 ``pclk`` cycles with the ``apb_pslverr`` and data expected
     - operation index and line, address, data expected and received
   * - watchdog: an APB transfer or a stream beat completes at least once in 100,000 ``clk`` cycles, and ``BUSY`` falls within 20,000 cycles plus 40 per beat of the case
     - the limit

Only the plain run of the case ``workload`` prints ``FIGURE cycles_per_re X``,
where X is (cycle of the last output beat - cycle of the first) /
(beats - 1), with three decimals. Operation code 5 prints
``FIGURE NAME_cycles VALUE``.

Directed runs
~~~~~~~~~~~~~

The directed runs use a case that starts a program and streams. All APB
signals and both resets change 0.1 ns after a clock edge, as from a flop.
Verilator lets a value that a process assigns on an edge reach the design's
flops on that same edge, so a bench that drives on the edge tests other
timing than it states.

``+test=clk_reset`` applies ``rst_n`` alone.

#. The case is loaded and started. Once 8 beats have left, an access starts,
   and ``rst_n`` falls 3 clk edges after ``apb_psel`` rises, for exactly 8
   cycles.
#. The pulse is repeated with the fall 4 to 24 ``clk`` edges after
   ``apb_psel`` rises, so that the pulses step through two ``pclk`` periods,
   and then in three more passes 19 to 24 edges after it, where the
   ``pclk`` phase, which drifts from pulse to pulse, moves the first low edge
   across the edges that can perform the access. Reads of ``ID`` and writes
   of ``PROG_ADDR`` alternate.
#. A read of ``ID`` starts inside a 24-cycle pulse, so that both its setup
   edge and its access edge see ``rst_n`` low.
#. The case is started again, and after 8 beats ``rst_n`` is pulsed for 8
   cycles with the APB idle.
#. The case is started once more and runs to its end. Its output must match
   from beat 0.

The request rises on the ``pclk`` edge that samples the access phase (the
access edge) and passes a two-flop synchroniser, so no design can perform
the access before the third ``clk`` edge after the access edge. The bench
counts the ``clk`` edges from the access edge to the first edge that samples
``rst_n`` low. Where that edge comes first, or is one of the first three
after the access edge, the access is still waiting when ``rst_n`` is sampled
low, and it must end with ``apb_pslverr`` = 1. A later pulse may come after
the access was performed, and then only the end of the access and the next
access are checked. The sweep fails unless some pulse has its first low edge
on each of the first three edges and some pulse comes later. A pulse that
falls earlier than 3 edges after ``apb_psel`` rises can end before the setup
edge, and the slave cannot tell that access from one that starts after the
pulse, which must complete normally, so that case is not run. The
next access follows back to back, or starts on the first ``pclk`` edge after
``rst_n`` rises, and must complete normally with ``ID`` = 0x5B1C_0001 or
``PROG_ADDR`` at its reset value 0. Its setup edge is therefore at least one
``pclk`` period after ``rst_n`` rises. For a setup edge between the end of
the pulse and that point the bench requires neither outcome, because the
two clocks cannot order events closer than the synchronisers resolve. The source offers beat 0 in the first
cycle after each pulse. A restart replays the case's operations up to
``START`` but leaves out the program, context and pilot windows, so that it
also checks that these stores keep their contents through ``rst_n``
(interface document, Resets).

``+test=apb_reset`` applies ``presetn`` alone, for exactly 2 ``pclk``
cycles, falling 0 to 4 ``pclk`` edges after ``apb_psel`` rises.

#. With the cluster idle, five pulses hit a ``PROG_HI`` write at
   ``PROG_ADDR`` = 5. The first access after each pulse starts as ``presetn``
   rises and must read ``PROG_ADDR`` as 5 (no effect) or 6 (taken once). A
   write and a read-back of ``PROG_ADDR`` follow, which a stale acknowledge
   would fail.
#. The case is loaded and started. After 8 beats, with ``m_axis_tready``
   held low so that ``BUSY`` stays 1, a ``PROG_HI`` write must end with
   ``apb_pslverr`` = 1 and leave ``PROG_ADDR`` unchanged, and a read and a
   write of the unmapped offset 0x04C must end with ``apb_pslverr`` = 1 (the
   read with data 0).
#. With ``m_axis_tready`` high in 3% of the cycles, so that the program
   keeps running, five pulses hit ``CTX_ADDR`` writes. ``CTX_ADDR`` must
   read back as its old or its new value, and a write and a read-back
   follow. The output stream must still be running after the last pulse.
#. The rest of the case runs, and every output beat must match.

.. list-table:: Cluster runs, ``signoff run signoff/cgra_cluster.toml --only design,bench -j 4`` at commit 6f68ce1
   :header-rows: 1
   :widths: 30 42 10 8 10

   * - run
     - covers
     - simulated (us)
     - CPU (s)
     - cycles per beat
   * - ``+case=workload +span_max=2221``
     - MMSE workload over 8 RBs, a new channel in each, one silent layer with zero noise: estimation, Gram matrix, recursive inverse with the pivot unit, filter distribution and equalisation, bit-exact at every bank swap and section change (DR-1, DR-2, DR-7); ``CYCLES`` = 2307 as the model gives; no frozen cycle after the ``START`` writes
     - 62
     - 5.49
     - 1.930
   * - ``+case=workload +gap_pct=30 +bp_pct=30 +seed=1 +span_max=2579``
     - the same with input gaps and output back-pressure, so that stalls fall on pilot reads, reciprocal round trips and swaps (DR-4, R2-2, R2-3)
     - 63
     - 5.81
     - 2.241
   * - ``+case=workload +gap_pct=50 +bp_pct=60 +seed=2 +span_max=3311``
     - the same with the input and the output below the program's rate
     - 63
     - 5.49
     - 2.877
   * - ``+case=backsub``
     - back-substitution with reciprocal round trips and ``uexp``; ``CYCLES`` = 110 as the model gives (DR-7)
     - 42
     - 3.88
     - 1.000
   * - ``+case=regs``
     - reset values, every R/W register, address increments and wraps, W1C, error responses (codes 6 and 7), corner run
     - 49
     - 4.30
     - ---
   * - ``+case=regs +period_ns=4.0``
     - the same with ``clk`` at 4 ns against the 10 ns ``pclk``
     - 77
     - 2.18
     - ---
   * - ``+case=pivots``
     - reciprocals over every normalisation class, zero and negative pivots, ``PIVOT_ERR`` (DR-7)
     - 4
     - 0.39
     - 1.000
   * - ``+case=pivots +test=clk_reset``
     - ``rst_n`` alone, during and between accesses, in mid-traffic (DR-3, DR-5, R2-1)
     - 8
     - 0.82
     - ---
   * - ``+case=pivots +test=apb_reset``
     - ``presetn`` alone during writes, idle and in mid-traffic; error responses while ``BUSY`` (DR-5)
     - 8
     - 0.80
     - ---

The nine runs took 29.2 s of CPU time together (figure
``rtl_simulation_s``), four at a time on a shared machine, and the plain workload run gives ``FIGURE cycles_per_re 1.930``.
The APB loads take most of the time: in the plain workload run, 990
operations and 2307 issue cycles take 62 us of simulated time, and the
cluster simulates at about 11 us per CPU second. A stall changes when a beat
arrives but not the beat, so the three workload runs also bound the cycles
from their first output beat to their last (``+span_max``) at the figures of
that commit, 2221, 2579 and 3311. The RTL of commit 7ccebca with only the
``s_axis`` transfer of the deciding cycle left out of the stall decision,
whose input buffer takes a beat only below 8 REs, freezes in most data
blocks: it gives 2348, 2619 and 3330 cycles (2.040 cycles per RE in the
plain run) and fails all three runs.
The reset runs use the short ``pivots`` case to keep within the 40 s that
the sign-off tool aims at.

In ``clk_reset`` (``signoff run --only bench``, record 037), 30 of the 40
pulses find the access waiting, with their first low edge 0 to 3 ``clk``
edges after the access edge, and end it with ``apb_pslverr`` = 1; the 10
whose first low edge comes 4 to 6 edges after it find the access performed
and complete it normally. In ``apb_reset``, a pulse that falls 0 or 1
``pclk`` edges after ``apb_psel`` rises leaves the write without effect, and
one at 2 to 4 edges finds it taken once.

Delivered netlists
~~~~~~~~~~~~~~~~~~

``make signoff`` runs two scripts of the project's own on the final
netlists after the cluster's sign-off:

- The chain check and flush (``make cluster-scan-test-final``, and the
  tile's ``make tile-scan-test``): ``tests/scan/check_chains.py`` traces each
  chain from ``scan_in`` to ``scan_out`` through buffers only, against the
  stitching report and against the netlist in which the chains were
  stitched, so that a reordered chain fails; the flush then shifts a
  pattern through every chain. The self-tests fail on two flops exchanged,
  on a broken chain and on a broken flush.
- The four-state reset run (``make cluster-fourstate``): Icarus from an
  all-x start, both clocks running, both resets held for 16 ``clk`` and 4
  ``pclk`` cycles, every other input at 0. ``s_axis_tready``,
  ``m_axis_tvalid`` and ``m_axis_tlast`` are sampled from ``clk`` edge 8,
  ``apb_pready`` and ``apb_pslverr`` from ``pclk`` edge 2, until 256 ``clk``
  cycles after both resets rise; each must be 0 or 1. The data words and
  ``scan_out`` are not checked. The self-test fails on a copy whose register
  behind one of these outputs has no reset.

On the final netlists of runs tile-023 and cluster-026 (record 039) the
four-state run passes: each of the five control outputs is 0 or 1 in
every sample (284 ``clk`` and 276 ``pclk`` samples).

Open points
~~~~~~~~~~~

- An access whose setup phase starts less than one ``pclk`` period before
  ``rst_n`` rises is sampled by the slave only after the pulse. The
  interface's rule for an access "that starts while it is asserted" cannot
  hold at that resolution, so the bench tests that rule only with the
  24-cycle pulse.
- That a write aborted by ``rst_n`` has no effect is visible at the ports
  only through ``PROG_ADDR``, because ``rst_n`` resets the configuration
  registers.
- The ``pclk`` phase against ``clk`` is not swept below one ``clk`` period;
  it drifts between pulses because the periods are not in a whole ratio.
- Scan is not exercised: ``scan_en`` and ``test_mode`` are held at 0.

Coverage and mutants
--------------------

The sign-off tool measures line and branch coverage over all runs of a bench
and draws mutants (one inverted or stuck bit of an operator, condition,
constant or register, or a lost reset) that some run must catch: 30 over
all modules and 20 in control logic. You run both checks with::

    signoff run signoff/cgra_tile.toml --only design,bench,coverage,mutants --out build/mutants/tile -j 3
    signoff run signoff/cgra_cluster.toml --only coverage,mutants --out build/mutants/cluster -j 3

Add ``--seed N`` for another draw. ``OUT/coverage/uncovered.txt`` lists what
no run reached; ``OUT/mutants/mutants.csv`` gives each mutant's verdict, and
``OUT/mutants/runs/NUMBER.log.cmd`` repeats its last run.

Tile results
~~~~~~~~~~~~

Runs with 3 jobs on the RTL of commit 31ccb68. "Before" is the tile cases of
that commit; "after" is the cases extended as described below. The mutants
time is the check's own; the draws are fixed by the seed and by each
expression's text, so before and after draw the same mutants.

.. list-table:: Tile coverage and mutants
   :header-rows: 1
   :widths: 22 10 10 16 16 12

   * - run
     - lines
     - branches
     - mutants, all
     - mutants, control
     - mutants time
   * - before, default draw
     - 186 of 186
     - 37 of 37
     - 29 of 30
     - 18 of 20
     - 142 s
   * - before, ``--seed 2``
     - 186 of 186
     - 37 of 37
     - 27 of 30
     - 20 of 20
     - 136 s
   * - before, ``--seed 3``
     - 186 of 186
     - 37 of 37
     - 29 of 30
     - 19 of 20
     - 141 s
   * - after, default draw
     - 186 of 186
     - 37 of 37
     - 29 of 30
     - 19 of 20
     - 124 s
   * - after, ``--seed 2``
     - 186 of 186
     - 37 of 37
     - 29 of 30
     - 20 of 20
     - 106 s
   * - after, ``--seed 3``
     - 186 of 186
     - 37 of 37
     - 30 of 30
     - 19 of 20
     - 123 s

The bars are 85 % of all mutants and 70 % of control mutants; every run
passes them. The whole first command took 2 min 25 s of wall time before the
change. After it, the six bench runs take 0.4 s of wall time together
(ops 2565 cycles, writeback 3389, stall 1631, bank 1479, links 1097,
reset 1183). The after runs' outputs are ``build/mutants/tile4-s1`` (default
draw), ``tile4-s2`` and ``tile4-s3``; the before runs' are
``build/mutants/tile``, ``tile-s2`` and ``tile-s3``.

Tile survivors
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - mutant
     - why it survived
     - answer
   * - ``cgra_tile_regfile``: ``rst_n && advance`` stuck at 1 in the write
       enable of entry 8 (default draw, control)
     - the entry is written on frozen edges too; the stall case froze a
       write to only 6 of the 32 entries through port 0 and 8 through port 1
     - the stall case now freezes the probe once in R and once in W for
       every bank and offset, so every entry is frozen under both write
       ports while a step reads it; caught (stall)
   * - ``cgra_tile_address`` of port C: ``index[0]`` stuck at 1 in
       ``index + offset``; ``entry_index[1]`` stuck at 1 in one entry
       compare (``--seed 2``, ``--seed 3``)
     - port C acts only in an addend step with ``csel`` = 0; no case read
       16 of the 32 entries through it
     - the bank case now reads every entry through port C with the offset
       (indices 0 and 31) and without it, with the addend alone written to
       the links; caught (bank)
   * - ``cgra_tile_context``: bit 57 (``psrc[0]``) of slot 2 stuck at 1
       (``--seed 2``)
     - the ops case tied ``pen`` to odd slots, and no case showed a port 1
       load from an even source through slot 2
     - the ops case now ends with 12 rounds of contexts in which every field
       acts, in pairs whose second round inverts the addresses, the offset
       bit and ``psrc``; caught (ops)
   * - ``cgra_tile_clocking``: ``!rst_n`` stuck at 0 in the enable of the
       gates of stage F (default draw) and of the M2 writeback group
       (default draw, control)
     - no test can reach it: reset opens every stage gate, but only the
       registers behind the control gate and the accumulator's two gates
       carry a reset term; the registers of F and of the writeback groups
       hold data that is used only when the valid or writeback bits behind
       the control gate say so, and reset clears those bits
     - none; the bench was run on a copy of the RTL with the term removed
       from every stage gate but the control gate, ``clk_acc`` and
       ``clk_base``: all six runs pass from a zero start and from three
       random starts. Before the change, the term of ``clk_acc`` and of the
       control gate could also be removed with every run passing: the first
       step after each reset accumulated, which reloads the register, and
       no reset fell in a frozen cycle for a single cycle, which only that
       term serves. The reset case now writes back a hold step first after
       every reset and applies a one-cycle reset in a frozen cycle; with
       the term removed from the control gate, ``clk_acc`` or ``clk_base``
       alone, it fails with 53, 25 and 40 mismatches
   * - ``cgra_tile``: ``|r_lwb`` stuck at 1 in ``r_wbk`` (``--seed 2``,
       ``--seed 3``, control)
     - no test can reach it: the writeback group then loads for every valid
       step; a step's shift and write address still move on with it, so
       only power changes
     - none; the inverted form, which loses a link-only writeback's shift,
       is observable

No line or branch of the tile is left uncovered, so ``signoff/cgra_tile.toml``
has no ``[[coverage.exclude]]`` entry.

Model fault checks
~~~~~~~~~~~~~~~~~~

``model/tests/test_tile_faults.py`` injects one fault at a time into the
tile model and replays the generated cases; the test fails when no case's
outputs differ from the expected ones. It stands for the mutant classes
above across every instance, not only the drawn one:

- a write port that also acts on frozen edges, for each of the 32 entries and
  each write port (the stall case alone);
- a read port that returns a wrong word from one entry, for each of the 32
  entries and each of the ports A, B and C;
- each of the 64 bits of each of the 16 context slots stuck at 0 and at 1;
- the accumulator register that the writeback reads kept through reset (the
  reset case alone);
- the steps in flight kept through a reset in a frozen cycle (the reset
  case alone).

On the cases of commit 31ccb68, the first check missed 26 entries through
port 0 and 24 through port 1, the second 16 entries through port C, the
third 258 of the 2,048 stuck bits (10 to 22 a slot, mostly of ``rb``,
``rc``, ``psrc`` and ``paddr``), and neither of the last two was seen. On
the extended cases all 2,210 faults are seen. The module takes about 90 s on
one core.

Cluster results
~~~~~~~~~~~~~~~

One run, default draw, with 3 jobs, on commit 31ccb68 plus the top-level
RTL and cluster bench changes then in progress in the working tree; repeat
it when those land. The whole command took 16 min 8 s of wall time; the
mutants check alone took 965 s.

.. list-table:: Cluster coverage and mutants
   :header-rows: 1
   :widths: 30 70

   * - figure
     - value
   * - lines
     - 620 of 627 (98.9 %)
   * - branches
     - 214 of 222 (96.4 %)
   * - mutants, all
     - 27 of 30 (one caught by a hang of the pivots run)
   * - mutants, control
     - 20 of 20

Not reached, and what the cluster cases need to reach it:

- ``cgra_tile_decode`` lines 181 and 184: the writeback shift clamps. A
  program step with ``uexp`` = 1 whose broadcast exponent takes the shift
  beyond 15 or below -15.
- ``cgra_tile_operand`` lines 104 to 107: the swap arms. A program step
  with ``swa`` or ``swb`` set.
- ``cgra_apb_slave`` line 71, the ``else`` arm: an access phase that begins
  while the previous acknowledge is still high. Back-to-back APB accesses
  with no idle cycle between them.
- ``cgra_sdist`` line 140: the ``SKIND_NOISE_VAR`` sample kind. A program
  that broadcasts the noise variance.

Survivors:

- ``u_tile_r3c1`` port 1 ``select[11]`` inverted: every port 1 load of that
  tile also writes entry 11, and a load to entry 11 is lost. A program in
  which the tile at row 3, column 1 loads through port 1 and later reads
  entry 11 and another loaded entry.
- ``u_tile_r0c3``: ``|r_lwb`` inverted in ``r_wbk``: a step that writes only
  to the links takes the shift of an earlier step. A program in which the
  tile at row 0, column 3 writes a link without a register-file write,
  after a step with another shift.
- ``u_tile_r1c3``: ``r_lwb[3]`` stuck at 0: that tile never writes the west
  link. A program that writes back to the west link of the tile at row 1,
  column 3 and observes it.

The tile bench already catches all three kinds in the tile; the cluster
survivors stand for steps that the cluster programs do not issue on those
tiles.

Cluster survivors
~~~~~~~~~~~~~~~~~

The default-draw mutants check on commit b19a4db left seven survivors. The
``regs`` case now ends with two more parts, and the design description has
one more run, ``+case=regs +period_ns=4.0``, with ``clk`` at 4 ns (250 MHz)
against the 10 ns ``pclk``:

- Address bits: a read of each unmapped address 0x080, 0x100, 0x200,
  0x400, 0x800 and 0xFFC, each followed by a read of ``ID``.
- Corner run: one run of 52 issues on contexts 0 to 8, collected on every
  issue. Row 0 carries the column 0 sample east, including four
  ``SKIND_NOISE_VAR`` steps. Row 1: port 1 and port 0 loads in the tile at
  row 1, column 0, read back later from both halves; port 1 loads of the
  tile at row 1, column 1 through context 6 (``paddr`` = 1), read back; a
  product whose Q half is 2^30 - 1 at shift 0, so that rounding reaches
  32768 and saturates. Row 2: products accumulated in the tile at row 2,
  column 1, thirteen steps without a product, then the held accumulator
  written to the east link. Row 3: squares with ``swa``; with ``swb``, ``cja`` and
  ``cjb``; and with ``uexp`` = 1 and ``shift`` = -8 under the saturated
  reciprocal exponent 15 (the zero pivot of the sticky-bit run), which
  clamps the shift at -15.
- Before START, a context store sits between the program load and one more
  program store to the step after the program's end.
- The case opens with a wait of 16 ``pclk`` cycles, so that the 16-cycle
  ``rst_n`` of the slow-clock run has ended before the first access.

Each survivor was checked by running the mutated bench of that mutants
check (mutated RTL of commit b19a4db, one mutant switched on by its number)
on the new ``regs`` case, with the nominal 1.0172 ns ``clk`` unless noted.
The mutants check was then repeated on the new cases: ``signoff run
signoff/cgra_cluster.toml --only design,bench,mutants -j 3`` on commit
2e3f9b8, default draw, 948 s for the mutants check.

.. list-table:: Cluster mutants with the corner run
   :header-rows: 1
   :widths: 30 70

   * - figure
     - value
   * - mutants, all
     - 30 of 30 (one caught by a hang of the pivots run)
   * - mutants, control
     - 19 of 20; the survivor is ``u_tile_r3c2`` ``stage_load[9]`` below

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - mutant
     - why it survived
     - answer
   * - ``u_tile_r1c1`` writeback Q: ``low_ones`` stuck at 0
     - no product rounded from 32767 to 32768
     - corner run, row 1: Q = 2^30 - 1; caught (32768 in place of 32767)
   * - ``u_tile_r1c1`` context 6, bit 60 (``paddr[0]``) stuck at 0
     - no cluster program used context 6 of that tile for a port 1 load
     - corner run, context 6 loads entry 1; caught
   * - ``u_apb_slave.request_address[8]`` stuck at 1 on the hold path
     - at the nominal ratio the ``clk`` side uses the held address within
       one ``pclk`` period, before the hold path acts
     - slow-clock run (4 ns): the ``clk`` side reads the held address after
       a ``pclk`` edge; caught (``apb_pslverr`` on mapped reads); not
       caught at 1.0172 ns
   * - ``u_apb_regs``: ``take`` inverted in the program write
     - the stray writes only repeated the last program word, since no
       context or pilot store came between two program stores
     - context store between two program stores; caught
   * - ``u_tile_r3c2``: ``stage_load[9]`` (``GATE_M1_WBK``) stuck at 1
     - the M1 writeback registers also load on steps without writeback;
       M2 takes them only after a writeback step, which loads them in
       both designs
     - none: no port can observe it (power only); the proof did not finish
       on the cluster
   * - ``u_tile_r2c1``: ``c_mac`` stuck at 1
     - the accumulator then updates on every step with the last product and
       mode; after a clearing product this leaves it unchanged
     - corner run, row 2: accumulate, hold, write the held accumulator;
       caught (I half 0x1604 to 0x1804 in place of 0x0804)
   * - ``u_tile_r1c0`` half 0, entry 2: write enable stuck at 1
     - no program read that entry after other port 1 loads of that tile
     - corner run, row 1: port 0 load of entry 2, port 1 loads elsewhere,
       read back; caught

Coverage with the new cases: ``signoff run signoff/cgra_cluster.toml
--only design,bench,coverage -j 3`` on commit 803c7bb, nine runs.

.. list-table:: Cluster coverage after the corner run
   :header-rows: 1
   :widths: 30 70

   * - figure
     - value
   * - lines
     - 626 of 628 (99.7 %)
   * - branches
     - 223 of 224 (99.6 %)

The swap arms, ``SKIND_NOISE_VAR``, the shift clamp below -15 and the
``else`` arm of ``cgra_apb_slave`` line 71 are now reached. Only the clamp
above 15 (``cgra_tile_decode`` lines 181 and 182) is not: it needs
``shift`` - *e* > 15 with ``shift`` at most 7, and every reciprocal
exponent is 1 to 15, so no cluster input reaches it; only a tile-level
broadcast exponent of -9 or less can.

Stall decision from registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cgra_cluster.toml --only design,bench,coverage,mutants
-j 4`` on commit 6f68ce1 (stall decision without the ``s_axis`` pins, the
input buffer's write in a full popping cycle, the span bounds of the
workload runs), default draw; the mutants check took 1172 s.

.. list-table:: Cluster coverage and mutants at commit 6f68ce1
   :header-rows: 1
   :widths: 30 70

   * - figure
     - value
   * - lines
     - 642 of 644 (99.7 %); not reached: ``cgra_tile_decode`` lines 181 and 182, as above
   * - branches
     - 234 of 235 (99.6 %)
   * - mutants, all
     - 30 of 30
   * - mutants, control
     - 19 of 20; the survivor is ``u_tile_r3c2`` ``stage_load[9]``, as above

The draw placed one mutant in the stall decision (a need bit stuck at 0,
which lets a step issue before its REs are in the buffer; caught by the
first gap run) and two in the program flow (caught). A change that only
makes the decision stall more often changes no beat, and only the span
bounds catch it. Leaving out the skid buffer's second entry (the term
``input_second && enter_next``) changes no cycle in any of the nine runs,
because no run has a step that needs that entry within two cycles of a pop
from a full buffer; a mutant there would survive.
