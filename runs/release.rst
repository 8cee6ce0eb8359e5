Release 1.0
===========

The release runs (``signoff run signoff/demapper.toml --release`` and ``signoff run signoff/demapper_eco.toml --release``, 8 jobs each, one after the other) judged the databases of the :doc:`clean_checkout`, built from commit ea21a85, from a checkout of commit 4bdb360 with the lock folder beside it. Between those commits only the make files, two of the project's own scripts, ``signoff/pending`` and ``runs/signoff.csv`` changed, so the RTL, constraints, flow scripts and sign-off configurations that the databases came from are the ones judged. Under the release bars an open item fails, and the recorded figures are compared with ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - checks passed
     - not applicable
     - time
   * - ``demapper`` (base)
     - SIGNOFF PASS
     - 29
     - frozen, antenna, rebuilt, levels, faults
     - 41 minutes
   * - ``demapper_eco``
     - SIGNOFF PASS
     - 30
     - antenna, rebuilt, levels, faults
     - 45 minutes

.. image:: img/routed_release_eco.png
   :width: 60%

The ECO's layout above has its ``pcs_*`` pins along the east half of the south edge. The base's layout is in :doc:`clean_checkout`.

Report lines
------------

Base::

   PASS  lock         2 of 2 items passed
   PASS  slack        45 of 45 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       21 of 21 items passed
     power_mw 133.59, recorded as 133.59; setup_slack_ns 0.12316, recorded as 0.12316
   SIGNOFF PASS demapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO::

   PASS  lock         1 of 1 items passed
   PASS  frozen       4 of 4 items passed (ports, logic, clock_tree, outline: 0 changes)
   PASS  slack        45 of 45 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       22 of 22 items passed
     power_mw 134.49, recorded as 134.49; eco_changed_cells_pct 1.5459, recorded as 1.5459
   SIGNOFF PASS demapper_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of both runs equals the clean-checkout run's, so the ``record`` check found each within its 2% band.

What the runs left out
----------------------

- The ``bump_pads`` row of ``signoff/pending`` is the project's own (its key names no check of the command), so the release runs did not judge it. It stays open, with the point-fed drop of 3.19% on VSS, and the chip's bump contact is stated as a requirement in the integration notes.
- The DRC deck ran on 54 of the die's 266 windows in each run, drawn by the command. Other draws (``--seed``) were not run.
- The kit has no antenna rules and no LVS deck. LVS traced the GDS's metal and vias to the cells' pins, and the SRAMs are black boxes taken as their LEF pins.
- Every figure that touches the SRAMs rests on their typical-only timing view and their Liberty power, so it is an estimate.
