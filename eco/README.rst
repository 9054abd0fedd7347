Metal-only ECO
==============

A released layout carries spare cells, so a late functional change can be
made in metal and vias alone: every cell keeps its place, and only the nets
whose pins change are routed again. ``make signoff`` ends by writing the
digest of the released final DEF and netlist to ``eco/base.sha256``, which is
committed with the release. An ECO is then applied to that layout as make
rebuilds it, and the patch is applied only when the rebuilt DEF and netlist
match the digest.

Each ECO has a name (``eco2`` in the examples below), which every ECO target
takes as ``ECO=eco2``. Its results land under ``build/eco2/``, and without a
name the ECO targets stop with a message.

Files of an ECO
---------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``eco/eco2/patch.txt``
     - the gate-level patch: a line ``pin CELL PIN NET`` for each pin that
       moves to a net, which is made if it does not exist, and a line ``net
       NET CHANGE`` for each net whose pins change (``new``, ``gains``,
       ``loses`` or ``both``)
   * - ``eco/eco2/rtl.patch``, ``eco/eco2/tb.patch``
     - the change to ``rtl/`` and ``tb/``, as unified diffs with ``a/rtl/``
       and ``b/rtl/`` paths
   * - ``design_eco2.json``
     - the design file, naming the patched copies under ``build/eco2/rtl/``
       and ``build/eco2/tb/``
   * - ``signoff/eco2.toml``
     - the frozen check: the released final DEF as its start, the layers the
       ECO may change, the patch's nets and any flop that gains a clock as
       exceptions, and goals of no cell added, removed, moved or resized
   * - ``signoff/jwaneng_tlw_eco2.toml``, ``signoff/jwaneng_tlw_eco2_1250.toml``
     - the sign-off configurations of both grades, which read the netlist,
       DEF and GDS under ``build/eco2/jwaneng_tlw/`` and include the frozen
       check

The patch is written by hand from the difference between the released
netlist and a synthesis of the patched RTL. The apply step fails when the
nets that its pin moves change are not exactly those the patch lists, with
the same kind of change. A net that only gains pins keeps its wires and the
router adds the new branches, so its neighbours see the same coupling.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make metal-eco ECO=eco2``
     - patched copies of ``rtl/`` and ``tb/``, their synthesis with the
       released script, the base digest check, the pin moves, a scratch route
       of the changed nets with every other net held, the splice, and the
       ECO's database, netlists and GDS in ``build/eco2/jwaneng_tlw/final/``
   * - ``make eco-signoff ECO=eco2``
     - ``metal-eco``, then both sign-off runs into
       ``build/signoff/jwaneng_tlw_eco2/`` and ``jwaneng_tlw_eco2_1250/``
   * - ``make check-eco-nets ECO=eco2``
     - the nets that the frozen check of both runs finds rerouted, against
       the patch's list by name
   * - ``make check-eco-endpoints ECO=eco2``
     - the worst slack of every ``clk_core`` and ``clk_fab`` endpoint, setup
       at SS and hold at FF under both grades, on the base and the ECO
       layout; no endpoint may move by more than 1 ps
   * - ``make report-eco-paths ECO=eco2``
     - the worst path through each changed net in both modes, and the clock
       pins of the flops that the patch clocks, a report
   * - ``make eco-picture ECO=eco2``
     - ``doc/eco2.png``: the ECO's wires over the bounding box of its cells
       and 10 um around it (``ECO_PICTURE_MARGIN``)
   * - ``make check-base-digest``
     - the rebuilt final DEF and netlist against ``eco/base.sha256``

Each check has a test that must fail. ``test-check-eco-nets`` reads the patch
without its first listed net. ``test-check-eco-endpoints`` routes the ECO
again with one held net left free: the ``clk_core`` leaf net whose driver
stands nearest to a cell of the patch, found on the patched layout, so its new
route runs among the ECO's wires and moves the arrival at its flops.
``test-check-base-digest`` reads a copy of the DEF with one line added.

The endpoint sessions run on 4 threads (``ENDPOINT_THREADS``), one after
another unless make is given ``-j``.

Files kept elsewhere
--------------------

The files can also be read from outside the tree, for instance to replay an
ECO on an older release. ``ECO_SOURCE_DIR`` names the folder that holds
``patch.txt``, ``rtl.patch`` and ``tb.patch``, ``ECO_JSON`` the design file,
``ECO_CONFIG_DIR`` the folder of the three sign-off files, ``ECO_BASE_RTL``
and ``ECO_BASE_TB`` the released sources that the patches apply to, and
``BASE_DIGEST`` the digest record.
