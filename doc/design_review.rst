.. _review:

Bodhran-MOW design review
=========================

Before any RTL, the plan was reviewed in one round against the Bodhran-MOW implementation
requirements: concrete cases were worked through the plan and its budgets recomputed by reasoning
and arithmetic on the kit's LEF and Liberty files, without running a flow or a simulation. The
table below is the record of that review: each finding, DR-1 to DR-15, with its failing case, its
severity, the fix and the run, assertion, flow report or plan section that shows the fix. Every fix
is folded into the :ref:`plan <plan>` and the :ref:`interface specification <interface>`, and no
requirement was eased.

DR-1 to DR-11 are rated serious and DR-12 to DR-15 minor. A finding is open until its test shows
the fix. It is specified when the fix lies in the specification alone, and the state names that
section.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - id
     - failing case
     - severity
     - fix
     - shown by
     - state
   * - DR-1
     - With at most 16 outstanding bursts and write responses 40 cycles late, the 16th append of a
       full meshlet waits for the record's response, so a meshlet takes about 118 cycles.
     - serious
     - Up to 64 outstanding writes on one AXI ID, with the response latency stated in the
       throughput budget (Interface, :ref:`interface-axi`. Plan, :ref:`plan-throughput`).
     - ``workload`` run with 64-cycle write responses, ``cycles_per_meshlet`` at most 100
     - shown: ``workload`` prints 97 cycles per meshlet
   * - DR-2
     - A box of 5 x 4 bins needs 20 appends, but a 16-entry tail cache with only a hit path loses
       appends 17 to 20 or writes them at a wrong tail.
     - serious
     - Look-ahead from the end of the slot's ingress in groups of at most 16 bins, write-back and
       fill over the one SRAM port, a stall on a miss, and forwarding across refills (Plan,
       :ref:`plan-units`).
     - ``limits`` run with 1, 16, 17 and 256 bins, a 4-vertex meshlet over 16 bins and same-bin
       appends in consecutive cycles, and the tail-cache forwarding assertion
     - shown: ``limits`` passes with rectangles of 1, 16, 18, 20, 32 and 256 bins (17 bins is no rectangle on the 16 x 16 grid)
   * - DR-3
     - With one triangle buffer, a full meshlet behind a small one has 5 beats of cover instead
       of 80 and takes 120 to 155 cycles.
     - serious
     - Two 12-beat triangle buffers, and compaction starting as soon as a slot is complete and a
       buffer is free, up to two slots ahead (Plan, :ref:`plan-throughput`).
     - ``mixed`` and ``slots_full`` runs, each printing its rate, and the project's parameter test
       for the ``TRI_PER_CYCLE`` value that the bench does not build
     - shown: ``mixed`` 66 and ``slots_full`` 109 cycles per meshlet, and the parameter test at ``TRI_PER_CYCLE`` = 4 prints 97 and 58
   * - DR-4
     - A header with 130 triangles to slot 3 is discarded, slot 3 never completes, and ordered
       commit waits for it until a reset.
     - serious
     - A malformed packet to a free slot completes it as an empty, flagged meshlet that retires
       with its credit, and a packet to an occupied slot is dropped without touching it
       (Interface, :ref:`interface-malformed`).
     - ``limits`` run with each malformed header and beat count followed by good traffic, under
       the credit latency assertion
     - shown: ``limits`` passes
   * - DR-5
     - A slot-state flip-flop that powers up at 1 behind a clock gate held closed in reset never
       resets, so the slot looks complete and a garbage record and a second credit follow.
     - serious
     - Each clock gate is open while its domain's reset is asserted (Plan,
       :ref:`plan-clock-gating`).
     - ``core_reset`` run from an unknown start, and sign-off's gate-level runs from random and
       all-ones starts
     - shown in RTL simulation from random initial values; gate-level runs are the next stage
   * - DR-6
     - The block leaves reset two edges before the dispatcher and sends the credits of slots 0
       and 1, which the dispatcher drops, so workgroup 0 is never sent.
     - serious
     - A core reset is a shared starting state in which every slot is free and the dispatcher
       holds all eight credits, and no credit is sent for it.
     - ``core_reset`` run with a packet in the first cycle after the reset and the credit count
       after it
     - shown: ``core_reset`` passes
   * - DR-7
     - The frame's last workgroup finishes last, so a flush that arrives first on the ring writes
       the tails without it, and a clear races the next frame's appends.
     - serious
     - An end-of-frame bit in the header, with the tails written out and zeroed right after that
       meshlet retires and before the next append, and a ring that only reads the status
       (Interface, :ref:`interface-frame`).
     - ``limits`` and ``random`` runs in which the end-of-frame workgroup arrives last, after
       workgroups of the next frame
     - shown: ``limits`` passes
   * - DR-8
     - The 60 um centre column had about 3,000 um\ :sup:`2` free but about 6,000 flip-flops, and
       each 9.25 um pin channel needed 66% density before hold cells.
     - serious
     - Face-to-face vertex macro pairs sharing 18 um channels, a T-shaped shared region that uses
       the south strip, and a density target per region set and reported by the floorplan script
       (Plan, :ref:`plan-floorplan`).
     - region density and congestion map at the first placement
     - open: region densities within their targets at placement (place-7) and no global-route
       overflow since route-1, but on route-17's final database the south strip ends at 70.2%
       against 65%, axi_pins at 69.7% and ingress_pins at 66.5% against 60%
   * - DR-9
     - Clocked with their pin registers, 2,446 SRAM inputs need about 55 ps of hold delay each,
       about 890 um\ :sup:`2` or 10% of cell area before shift hold.
     - serious
     - Each SRAM's clock pin taken 50 to 60 ps ahead of its pin registers (Plan,
       :ref:`plan-clock-tree`).
     - clock-tree plan for the next stage (Plan, :ref:`plan-clock-tree`), then the hold-buffer
       share after the clock tree and after routing
     - open: on route-17's final database the SRAM clocks lead their pin registers by 64.0 to
       123.2 ps (route-4: 16 to 137), so the advance holds everywhere but overshoots the window
       for all 13; sign-off finds no hold miss (+0.8 ps at FF) and hold buffers are 0.81% of cell
       area
   * - DR-10
     - Hold repaired to just above zero at 5 ps leaves about 1,000 SRAM inputs and 1,400 shift
       paths failing at 10 ps, against an ECO limit of about 1,600 instances.
     - serious
     - SRAM hold from clock timing, chains reordered after the clock tree to share clock leaves,
       density capped near SRAM pins and port registers, and the predicted ECO size counted at
       ``base`` routing and kept under 3% (Plan, :ref:`plan-scan` and :ref:`plan-eco`).
     - clock-tree and scan plan for the next stage (Plan, :ref:`plan-scan`), then the predicted
       ECO size at ``base`` routing and the ECO's own counts
     - shown for the prediction: 0.49% on route-17's final database (211 endpoints under the eco
       hold margin, 260 nets over 110 ps), against 3.48% on route-4; the ECO's own count on
       route-17 is in ``runs/route-17.rst``
   * - DR-11
     - With the last W handshake at edge k, ``crd_valid`` out of its flip-flop at k+4 is captured
       by the dispatcher at k+5, and an assertion written at the pin passed it.
     - serious
     - ``crd_valid`` leaves its flip-flop at most 3 cycles after the last handshake, and the bench
       asserts at the dispatcher's capture edge (Interface, :ref:`interface-credits`).
     - credit latency assertion in every bench run
     - shown: the assertion holds in every run
   * - DR-12
     - IR was planned at TT, while Bodhran-MOW implementation requirements, Implementation item 10
       sets it at SS, with more current per SRAM, about seven times the leakage and an 18.9 mV
       limit.
     - minor
     - Power and IR analysed at SS with each SRAM at 3 mW (Plan, :ref:`plan-power-grid`).
     - IR at SS in the sign-off configuration
     - configured: power and IR at SS in the sign-off configuration; measured at sign-off
   * - DR-13
     - Sign-off holds ASAP7 clock pins to 60 ps at TT, and a clock net at 110 ps at SS is about
       72 ps at TT.
     - minor
     - The clock tree built to about 90 ps at SS (Plan, :ref:`plan-clock-tree`).
     - clock-tree plan for the next stage (Plan, :ref:`plan-clock-tree`), then sign-off's clock
       check
     - shown: sign-off's clock check on route-17 finds no clock pin over 60 ps at TT, the worst
       47.4 ps of 20,953 (route-4: 15 pins, 77.6 ps; route-15: 18 pins, 67.7 ps)
   * - DR-14
     - ``ing_ready`` falls only at the first edge after reset asserts, so that edge completes a
       transfer into a skid buffer that is being reset.
     - minor
     - The core domain's ready and valid outputs ANDed with the synchronized core reset, which
       asserts at once (Interface, :ref:`interface-ports`). ``ring_out_valid`` is cleared in its
       flip-flop by the ring reset, which asserts at a ``ring_clk`` edge since R2-5.
     - ``core_reset`` and ``ring_reset`` runs, with the assertion that no handshake completes
       while a domain is in reset
     - shown: ``core_reset`` and ``ring_reset`` pass
   * - DR-15
     - A core reset shorter than about two ring cycles is missed by the ring-side synchronizer,
       so a ring access in flight completes without an error reply.
     - minor
     - Each reset asserted for at least 4 ``ring_clk`` cycles with both clocks running
       (Interface, :ref:`interface-resets`).
     - ``core_reset`` and ``ring_reset`` runs at the minimum width
     - shown: ``core_reset`` and ``ring_reset`` pass at the minimum width

Later findings
--------------

These came up while the RTL and the flow were built, and are kept here with the review's.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - shown by
     - state
   * - F-1
     - The frame write-out read each tail and zeroed it in one SRAM access, so it relied on the
       macro returning the old word in a write cycle, which the macro's views do not specify.
     - serious
     - The write-out reads all 256 tails, then zeroes them in a pass of its own; a frame that ends
       during that pass waits for it.
     - ``limits``, ``random`` and ``workload`` runs with frame ends
     - shown
   * - F-2
     - Yosys with ``read_slang`` dropped a write to a register through a part-select with a
       variable index, so every frame write-out of the netlist read zeros while the RTL passed.
     - serious
     - The frame beat's lanes are written by a loop over constant part-selects, and the RTL keeps
       no variable part-select on the left of an assignment.
     - the sign-off mutant check's run with no mutant on, which simulates the RTL as Yosys reads it
     - shown
   * - F-3
     - One synchronized core reset net fanned out from the west edge to every synchronous reset
       and clock-gate enable, and missed setup by up to 195 ps at placement.
     - serious
     - Each unit, and each half of the vertex row, takes a registered copy of the reset; the
       ready and valid outputs stay gated by the synchronizer's own output (DR-14).
     - placement timing report, and the ``core_reset`` run
     - shown
   * - F-4
     - DR-2's case of 17 bins is no rectangle on a 16 x 16 grid.
     - minor
     - The ``limits`` run uses rectangles of 18 and 20 bins for the miss path.
     - ``limits`` run
     - shown

Second review
-------------

A second reading of the plan against the requirements worked five more cases through it, again
without running anything. Each case gets a directed test, assertion or timing check on the design as
it stands; the design is changed only where that test fails.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - id
     - failing case
     - severity
     - fix
     - shown by
     - state
   * - R2-1
     - With the next frame complete behind a frame end, a dirty tail left in the cache and a tail
       read ahead for the next frame would give a wrong write-out and stale tails in the next frame.
     - serious
     - None needed. No slot after the frame end is decided before ``frame_done``, the write-out
       writes back every dirty entry and invalidates the cache first, and zeroing keeps the tail
       SRAM port until it is done (Plan, :ref:`plan-units`).
     - ``frame_edge`` run with bins at tails 40 and 12 and a 20-bin rectangle at the frame end; it
       fails with the write-back, the invalidation or the decide hold taken out
     - shown
   * - R2-2
     - The next frame's records and appends start again at ``PB_BASE`` and entry 0, so they
       overwrite the frame before it within about 100 cycles of ``frame_done``, before the tiler
       can read it.
     - serious
     - The dispatcher sends no workgroup of the next frame until ``frame_done`` has been read and
       the frame consumed or the buffers switched, and a write of ``PB_BASE`` sets the record
       pointer (Interface, :ref:`interface-frame`). The RTL is unchanged.
     - ``frame_edge`` with the bench's guard over frames not yet acknowledged, which fails on
       overlapping frames and passes on frames sent by the rule, one of them to switched buffers
     - specified
   * - R2-3
     - A bin entry that holds the record's address in 32-byte units needs 35 bits, so a parameter
       buffer at or above 2\ :sup:`37` gets wrong entries.
     - serious
     - None needed. The entry is the record's offset from ``PB_BASE`` in 32-byte units, and the
       limit of 2\ :sup:`37` bytes past ``PB_BASE`` is now stated (Interface,
       :ref:`interface-appends`).
     - ``frame_edge`` with buffers at 2\ :sup:`37` and across 2\ :sup:`37` and 2\ :sup:`38`, and
       the bench's entry check in every run, which fails on absolute entries even when the model
       makes the same mistake
   * - R2-4
     - A core reset that asserts after the core has raised ack can reach the ring node later than
       ack, so the node takes the held read data after the reset, and a reset of that register
       would return zero without the error bit.
     - serious
     - None needed: the held read data and error bit have no reset and load only when an access
       completes. Such an access is answered with an error or with its own answer (Interface,
       :ref:`interface-ring`), and the model gives both.
     - ``reset_phase``, a core reset in 50 steps of 1 ns across a read (30 answers with data, 20
       errors); it fails with a reset planted on the held read data, which ``core_reset`` misses
     - shown, specified
   * - R2-5
     - ``ring_rst_n`` acted at once on the ring node's synchronous resets, so near an edge some
       registers could take it at that edge and others at the next, and ``ring_out_valid``, ANDed
       with it, fell between edges into a next node that may be out of reset.
     - serious
     - The ring reset synchronizer takes ``ring_rst_n`` through both stages, so the ring reset
       asserts at a ``ring_clk`` edge, and ``ring_out_valid`` leaves its flip-flop without the AND
       (Interface, :ref:`interface-resets`).
     - The bench assertion that the ring outputs change only at ``ring_clk`` edges, which failed
       in ``ring_reset`` and ``reset_phase`` before the fix. In the elaborated RTL with
       ``scan_mode`` at 0, ``ring_rst_n`` reached eight ring-domain registers and ``ring_out_valid``
       without a clock edge before, and reaches only the synchronizer's first stage after.
     - shown

Clock tree review
-----------------

The revised clock tree section of the plan was read against the requirements before the tree was
built, again without running anything. The plan now carries each fix, and the state names the run
that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - id
     - failing case
     - severity
     - fix
     - shown by
     - state
   * - C-1
     - SRAM inputs at FF: the 50 to 60 ps advance at SS is about 30 ps at FF, against a 50 ps
       macro hold less about 25 ps of clock-to-output, so the inputs are short at 5 ps and more
       so at 10 ps of hold uncertainty.
     - serious
     - The advance stays at 50 to 60 ps at SS, and hold buffers placed by the repair on the
       extraction make up the rest, to 10 ps of uncertainty (Plan, :ref:`plan-clock-tree`).
     - hold at FF on the extraction, the advance at SS from the clock figures, the hold-buffer share
     - open
   * - C-2
     - Hold repaired to just above zero at 5 ps fails at 10 ps everywhere it was repaired, so the
       ECO's 3% is spent on endpoints that ``base`` could have mended.
     - serious
     - ``base`` repairs hold to the ``eco`` margin and transition to 110 ps (Plan, :ref:`plan-eco`).
     - the predicted ECO size at ``base`` routing under 3%
     - open
   * - C-3
     - The plan put the ring synchronizers on chain 15 "like the other synchronizers", which read
       as a core-domain synchronizer on the ``clk_ring`` chain.
     - minor
     - Every synchronizer sits on the chain of its own clock (Plan, Clocks, resets and modes).
     - ``scan_chains.rpt``, one clock a chain
     - specified
   * - C-4
     - Shift links between leaves have no logic, so leaf-to-leaf skew at FF can break shift hold.
     - serious
     - Chains formed by leaf, and ``scan_en`` left free so that hold repair sees the remaining
       links.
     - shift-mode hold at FF in sign-off
     - open
   * - C-5
     - Nothing makes gate copies and leaf buffers hang at one level; the tree builder could pad
       again.
     - serious
     - The flow moves each copy onto the net that drives the leaf buffers and reports every
       flip-flop's depth.
     - the clock-tree stage's depth report, one depth
     - open
   * - C-6
     - A gate copy is clocked a leaf cell before its flip-flops, and one enable now fans out to many
       copies, so enables can miss their clock-gating setup.
     - serious
     - Enables timed as clock-gating checks at every corner; the reset term from each unit's
       reset copy.
     - sign-off's slack check, which includes clock-gating checks
     - open
   * - C-7
     - The skew target is a global figure at SS, while hold is decided locally at FF.
     - minor
     - The skew figure measures the tree; hold is judged by timing at FF on the extraction and
       repaired there.
     - hold at FF in sign-off
     - open
   * - C-8
     - Built to 90 ps at SS, clock pins are about 59 ps at TT against 60, with no room for the
       estimate's error (route-4: 77.6 ps).
     - serious
     - Built to 80 ps at SS, gate copies and SRAM drivers included.
     - sign-off's clock check at TT
     - open
   * - C-9
     - A non-default rule applied only where tracks allow gives nets that the tree was not
       balanced on.
     - minor
     - The rule is on the trunk always, and on the upper levels only if the global route with it
       has no overflow; clock nets on M4 to M7.
     - the global route's overflow and the skew after routing
     - open
   * - C-10
     - A gate copy with its enable or test enable on a wrong net would pass timing.
     - serious
     - Sign-off's equivalence check proves each register's clock, gated enable included, against
       the synthesised netlist; the ``eco`` revision's frozen check keeps the clock cells.
     - sign-off's equiv and frozen checks
     - open
   * - C-11
     - Port registers as ordinary leaves were up to 107 ps off the mean in route-4, and the mean
       differs between corners.
     - serious
     - Within 30 ps of the mean taken at each corner, as the constraints take it.
     - the clock figures at SS and FF, sign-off's port skew
     - open
   * - C-12
     - The ``clk_ring`` tree had no target, and the estimate counted 1,000 leaves in half the die
       and 18 ps of OCV on port paths.
     - minor
     - A ``clk_ring`` skew target, and the estimate corrected (about 510 leaves a half, about
       20 ps on port paths).
     - the clock figures
     - specified

Changes after RTL freeze
------------------------

Each change to the RTL or the floorplan after freeze names the report that calls for it. The
changed part of the plan for A-1, an RTL change, was read again against the requirements with
concrete cases before it was built; A-2 keeps the outline and every unit's place and was not.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - id
     - failing case
     - severity
     - fix
     - shown by
     - state
   * - A-1
     - The decide stage's gather request and the gather unit's ready formed a one-cycle loop
       across the die, through long-wire buffer chains both ways (route-4 sign-off, setup at SS,
       ``gr_valid`` to ``gr_valid`` -98.2 ps).
     - serious
     - The gather unit takes each one-cycle request into a request register whose ready is its
       empty flag, and the decide stage sends the next request only after it has seen ready fall
       (Plan, :ref:`plan-units`). Back-to-back slots with the gather unit idle and busy, an empty
       mask, a reset during a request, the last slot of a frame and full-meshlet throughput were
       worked through the revised plan, and no fault was found.
     - every bench run with the assertion that no request meets a full register (it fires in 9 of
       12 runs on a planted decide stage that ignores ready), ``workload`` at 97 cycles per
       meshlet, and the synthesised netlist, in which ``gr_valid`` reaches only the request
       register
     - shown
   * - A-2
     - The port rows of 5 um held the port registers but not the load multiplexers in front of
       them, which placement left about 45 um away, so ``axi_wready`` reached the ``axi_wdata``
       registers 112 ps late after the clock tree (route-7).
     - serious
     - The cells that serve only a port register's D input are fixed beside it, and the port rows
       are 7 um deep, with the die unchanged (Plan, :ref:`plan-floorplan`).
     - the port classes after the clock tree on route-7's synthesis (run ports-2: +13.3 ps)
     - shown at the clock tree; open until sign-off
