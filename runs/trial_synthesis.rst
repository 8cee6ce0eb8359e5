Trial synthesis
===============

The whole RTL of commit 2da077e was synthesized at the slow corner (SS, LVT with SLVT for logic, registers kept, instantiated clock gates kept) three times, with ``CANDIDATES`` at 8, 16 and 32 given on the command line of the run. The plan asked for the value within 8 to 32 whose cell count comes nearest 50,000.

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - 8
     - 16
     - 32
   * - ``frame_lock``, each of four
     - 3,314
     - 3,455
     - 3,715
   * - ``deskew`` with 16 macros
     - 3,918
     - 3,921
     - 3,839
   * - ``overhead_gmp``
     - 3,045
     - 3,050
     - 3,004
   * - ``compactor``
     - 3,225
     - 3,223
     - 3,224
   * - ``gearbox``
     - 10,626
     - 10,616
     - 10,553
   * - ``transcoder``, two
     - 1,740
     - 1,739
     - 1,727
   * - ``lane_distributor``
     - 7,757
     - 7,753
     - 7,740
   * - ring node, reset synchronizers, top
     - 2,391
     - 2,385
     - 2,298
   * - total cells
     - 45,958
     - 46,507
     - 47,245
   * - registers
     - 11,489
     - 11,513
     - 11,569
   * - area with macros (um2)
     - 11,296
     - 11,324
     - 11,429
   * - worst slack, ideal wires (ps)
     - -80
     - -82
     - -59

The count hardly moves with ``CANDIDATES``, because each candidate compares the window with a constant and costs little next to the 128:1 alignment shifter and the group select, which shrink as the groups grow. The plan's unit estimates were close for the lock and the gearbox (14,000 and 10,000 planned, 14,860 and 10,553 here) and low for the lane distributor (5,000 planned, 7,740 here, mostly its eight-group queue).

Decision
--------

``CANDIDATES`` is 32. It comes nearest 50,000 cells (47,245), halves the worst-case lock time to 6 frames, and its worst ideal-wire path in ``frame_lock`` is 22 ps shorter than at 16, since the group select has four inputs instead of eight. At 32 the worst paths before placement are the candidate match in ``frame_lock`` (-59 ps), the saturating counters of the ring node (-7 ps) and the ``overhead_gmp`` accumulator (-19 ps), all with ideal wires and no repair. The share of SLVT cells is 1.2%, against a limit of 35%.

The cell area without macros (6,935 um2) sized the die in :doc:`trial_placement`. These figures use the typical-only timing view of the SRAM macros, so slack near the macros is an estimate.
