Design review
=============

The plan was reviewed against the statement of work by reading it and working
concrete cases through it. The table below keeps every finding with its
failing case, its severity, the fix now in the specification, and the test or
run that shows it closed. A second reading of the plan added the findings
R2-1 to R2-3. The state column says what has been run; "open" means that the
test exists in the plan but has not passed yet.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 26 22 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - DR-1
     - Without an addend, a tile of columns 1 to 3 needs two issues per RE in a partial-sum chain, so 144 data REs take the whole 288-cycle RB budget.
     - high
     - The operation is ``acc = {acc, 0, C * 2^15} +/- A'B'``, the addend joins in the C stage's combine, outside the accumulate loop; each tile computes whole dot products.
     - Cluster run ``workload`` (``cycles_per_re`` at most 2.0); tile case ``ops`` (every accumulate source).
     - closed: ``workload`` 1.930 cycles per RE on the RTL; ``ops`` passes
   * - DR-2
     - An equal-latency broadcast against samples climbing one row a cycle correlates sample k-R with pilot k in row R and applies the next RB's filter to the last R REs.
     - high
     - Samples reach the four tiles of a column on the column's sample field; the mapping has no systolic skew.
     - Cluster run ``workload`` with a new channel every RB, bit-exact at every bank swap and section change, with stalls on those boundaries.
     - closed on the RTL: ``workload`` bit-exact with gaps and back-pressure
   * - DR-3
     - A stall captured in a gated B register never releases; during reset a gated flop sees no edge and a stale valid bit sends a false ``m_axis`` beat.
     - high
     - The B stall bit is never gated; F to W freeze; every gate enable is ORed with reset; reset lasts at least 8 cycles.
     - Tile cases ``stall`` and ``reset``; cluster reset runs (no beat before the first result); gate-level runs from random and all-ones starts.
     - closed on the RTL and the synthesised tile netlist; final netlists open
   * - DR-4
     - Top units froze one cycle after the decision and tiles three, so samples were read twice or lost and a pilot word was lost.
     - high
     - The stall is decided two cycles ahead and taken by every top unit through the same two register stages.
     - Cluster ``workload`` runs with random ``tvalid`` gaps and ``tready`` back-pressure, bit-exact.
     - closed on the RTL: three ``workload`` runs pass
   * - DR-5
     - With ``rst_n`` held low the APB access waits for ever; with ``presetn`` pulsed the stale acknowledge completes the next access.
     - high
     - Four-phase handshake; request only while the synchronised acknowledge is low; the ``clk`` reset ends a waiting access with ``apb_pslverr``; the ``clk`` side waits to see the request low after its reset.
     - Cluster reset runs: each reset alone, during and between accesses.
     - closed on the RTL, with the open points of the verification document
   * - DR-6
     - Adding 2^14 after the shift gives 1 for 2 at s = 1; adding it in 40 bits wraps 2^39 - 1 to a negative number.
     - medium
     - Round in 41 bits before the shift: ``floor((acc + floor(2^(14+s))) / 2^(15+s))``, then saturate.
     - Tile case ``writeback``; model unit tests at every shift, tie and wrap boundary.
     - closed: ``writeback`` and the model tests pass
   * - DR-7
     - A pivot of 0.25 needs a left shift the tile lacked; a zero pivot has no leading one.
     - high
     - Mantissa and signed exponent on the broadcast; ``uexp`` subtracts the exponent from the writeback shift; a pivot at or below zero gives the largest reciprocal and ``PIVOT_ERR``.
     - Model reciprocal test over all positive pivots; cluster run ``pivots``; workload RB with a silent layer and zero noise variance.
     - closed: ``pivots``, ``workload`` and the exhaustive model test pass
   * - DR-8
     - Each level allowed 3% of IR drop, so the drops of top and tile add to 6% at tile r3c3.
     - medium
     - The locked limits give 2.0% to the top and 1.0% to the tile; the top is fed from bump-like points on M9.
     - ``signoff run`` power and IR at both levels.
     - closed at both levels: tile 0.221 % in sign-off (run tile-023, fed over its M5 pins); cluster 1.67 % on ``VDD`` and 1.36 % on ``VSS`` in sign-off (run cluster-026, record 039), fed from the documented bump array alone, with M9 at 5.4 um and M6 straps over the pilot SRAMs
   * - DR-9
     - Minimum-width M7 clock spines give 57 to 71 ps of row-to-row skew and up to 250 ps of far-end slew.
     - high
     - Own clock trunk: length-matched spines on a wide non-default rule, a stub to each tile pin.
     - Own skew report at the sixteen tile clock pins; flat timing at SS and FF.
     - open: routed and extracted at the drawn width, the sixteen tile clock pins lie 13.2 ps apart at SS and 12.4 ps at FF (``make cluster-trunk-check``, run cluster-020; plan 15 ps), and sign-off's routing and lvs see no short from the wide rule (record 033); the kit's extraction reads the 0.544 um wires at minimum-width resistance (87.1 ps apart, 284.4 ps of slew at SS: 'tool:' row ``cluster_clock_trunk``), and flat timing on final data reads hold inside the tile copies below the tile's own (run flat-005)
   * - DR-10
     - A 50 um supply mesh puts straps and via stacks across the north-east keep-out.
     - medium
     - A grid blockage with a halo over the keep-out; straps around it.
     - Own keep-out check on every layer of the final layout, seen to fail on a bad layout.
     - closed: the check fails on its bad layouts; on the final cluster the database half is empty after routing and the ECO, and the GDS half passes in the final stage (run cluster-020, ``final/reports/keepout_gds.txt``)
   * - R2-1
     - An 8-cycle ``rst_n`` pulse during a waiting APB access falls between two ``pclk`` edges; the synchronised reset never shows it and ``apb_pready`` stays low.
     - high
     - The ``clk`` reset sets a flag that clears only once the ``clk`` side has seen the request low; its synchronised copy ends the access with ``apb_pslverr``.
     - Cluster reset run with an 8-cycle pulse at several ``pclk`` phases during a waiting access.
     - fixed: the 8-cycle sweep of the ``clk_reset`` run passes
   * - R2-2
     - Ungated B registers load step 11 over step 10 during a one-cycle stall, so one step is lost and another runs twice.
     - high
     - Only the stall bits of the launch and B registers load in a frozen cycle; their other fields hold.
     - Tile case ``stall`` (stall at every phase, every step checked); cluster ``workload`` with gaps.
     - closed: ``stall`` passes
   * - R2-3
     - A stall in the cycle after a pilot read freezes the read register while the macro is clocked again, so the word on its output is lost.
     - high
     - A holding register saves the macro's output in the first frozen cycle; the read register takes it on release.
     - Cluster ``workload`` with gaps and back-pressure, bit-exact; stalls on pilot reads.
     - closed on the RTL: ``workload`` runs with gaps pass

Statement of work
-----------------

Every line of the statement of work, with the document, test or run that
answers it and its state at the commit the README names.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - line (section)
     - answered by
     - state
   * - 4x4 tiles, complex MAC, Q1.15 operands, conjugate and swap, 40-bit accumulators (Function)
     - tile RTL; specification, Arithmetic; tile cases ``ops``, ``links``
     - met on the RTL
   * - writeback rounds half up, saturates, bit-exact to the model (Function)
     - tile case ``writeback``; model tests
     - met on the RTL
   * - 32-entry register file, three reads, two writes, double buffered (Function)
     - ``RF_DEPTH`` = 32; tile cases ``bank``, ``stall``
     - met on the RTL
   * - 16-entry context store over APB; registered 32-bit links (Function)
     - tile RTL; ``regs`` and ``workload`` cases
     - met on the RTL
   * - sequencer with global stall, pivot reciprocal, two 256x64 pilot SRAMs, stream distribution and collection, APB (Function)
     - cluster RTL; cluster runs
     - met on the RTL
   * - register-file depth 24 to 40 after trial synthesis (Function)
     - 32 chosen: 20,947 cells at 32 against 19,353 at 24 (Yosys, estimate); a 4-bit index holds 16 entries a half
     - met
   * - one equalised four-layer RE every two cycles, new filter per RB (Function)
     - ``workload`` run: 1.930 cycles per RE over 8 RBs, a new channel each
     - met on the RTL
   * - 128-bit AXI4-Stream in (west) and out (east), APB3 (south) (Interfaces and floorplan)
     - interface document; cluster floorplan pins; own floorplan check
     - met at the floorplan
   * - aspect at most 1.3; 40 x 40 um keep-out in the north-east (Interfaces and floorplan)
     - cluster floorplan; own keep-out and floorplan checks
     - met: aspect 1.172; keep-out empty in the final database and GDS (run cluster-026)
   * - 983.04 MHz at SS; hold at FF (Targets)
     - sign-off's slack check at SS, TT and FF in both modes
     - tile met (run tile-023: +20.9 ps setup at SS, +3.9 ps hold at FF); cluster open (run cluster-026: setup -11.4 ps and hold -16.2 ps at SS)
   * - APB 100 MHz asynchronous; scan shift 100 MHz (Targets)
     - constraints by mode; crossings bounded
     - met in sign-off's sdc, constrained and crossings checks (run cluster-026); the ``shift`` mode's setup passes, its hold at SS does not (the same stream inputs as ``func``)
   * - uncertainty 30 / 8 ps; port delays 460, 410 ps and 5 ns (Targets)
     - constraints; ``signoff --early``
     - met in the constraints
   * - tile utilisation 60 %; channels at most 10 um (Targets)
     - own utilisation and channel checks on the final databases
     - met: tile 61.35 % (run tile-023); channels 8.208 and 8.640 um with no cell (run cluster-026)
   * - tiles on M1-M5, top on M1-M7, M8-M9 power (Targets)
     - flow settings; own floorplan check; sign-off's routing check
     - met: no tile net above M5 (run tile-023), no cluster net above M7 (run cluster-026)
   * - SLVT at most 32 % (Targets)
     - own SLVT check on the final databases
     - met: tile 0 % (run tile-023), cluster 0 % (run cluster-026)
   * - IR drop 3 % per rail, 3 mW per SRAM (Targets)
     - locked split 1.0 % tile, 2.0 % top; sign-off's ir check
     - met: tile 0.221 % (run tile-023), cluster 1.67 % and 1.36 % on the documented bump array (run cluster-026)
   * - modes functional and scan shift, full scan and clock gating (Targets)
     - clock gates in the RTL; chains stitched; chain check and flush of the final netlists
     - met: 7,392 bits over the tile's 4 chains and 169,264 bits over the cluster's 9 chains flushed without a mismatch (runs tile-023, cluster-026)
   * - flat top-level timing report of the accumulate loop in all sixteen tiles (Additional deliverables)
     - ``make flat-timing`` on the sign-off files of both levels
     - open: built and run (run flat-010); the accumulate loop meets setup and hold in all sixteen copies (+220.7 ps at SS, +5.7 ps at FF), while three classes of the top's own paths fail with sign-off's misses
   * - measured cycle count of a 4x4 back-substitution matching the model (Additional deliverables)
     - ``backsub`` run: ``CYCLES`` 110 on the RTL, equal to the model
     - met on the RTL
   * - GDS, LEF, Liberty at SS and FF, netlists, SDC, run records (Hand-over and acceptance)
     - ``make handoff``; run records in ``runs/``
     - open: the set is built (run cluster-026), from a cluster that sign-off reads FAIL
