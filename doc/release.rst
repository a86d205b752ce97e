Release 1.0
===========

Release 1.0 of Sitar-ORD is commit ``9bb1e46``. Its RTL is the one frozen
at ``491850b``. A clean checkout of the commit, with an empty build folder,
was built from the RTL to GDS and views by ``make signoff``, and both levels
were signed off on that build (``runs/2026-12-21-release.rst``). The
figures of the release stand in the README's targets table, each with the
run that made it. Later commits add records and documents only.

Views
-----

``make views`` writes the hand-off set of each level into
``build/LEVEL/views``. ``doc/integration.rst`` says how each file was made
and how to use it.

=============================  ==========================================
file                           contents
=============================  ==========================================
``LEVEL.gds``                  layout, partitions streamed into the top
``LEVEL.lef``                  abstract
``LEVEL.v``                    netlist without fill and taps
``LEVEL_CORNER.lib``           timing view at ``slow``, ``typical`` and
                               ``fast``
``LEVEL_CORNER.spef``          parasitics of each view's extraction
``LEVEL_CORNER.insertion``     mean clock arrival behind each clock pin
``LEVEL_func.sdc``,            constraints of both modes
``LEVEL_shift.sdc``
``LEVEL_scan_chains.txt``      scan chains in shift order
``LEVEL_pins.txt``             pin order of each edge
=============================  ==========================================

Sign-off
--------

==========  ==============================================================
level       verdict
==========  ==============================================================
partition   ``SIGNOFF PASS``, under the release bars
top         every check passes but ``sdc``, open on the link budgets in
            both modes for the reason below: ``SIGNOFF OPEN`` with
            ``--record`` (28 passed), and ``SIGNOFF FAIL`` under the
            release bars, which allow nothing open (29 passed, ``sdc``
            failed)
==========  ==============================================================

Every own check passes on the release build: scan shift through all
chains of both levels, the four-state check, the targets of both levels
with the clock offsets, flat timing of both levels in both modes at SS, TT
and FF, and the top's timing views against its layout.

Known misses and weaknesses
---------------------------

* The top's link budgets count from the partitions' link registers, as the
  requirements give them. Sign-off's ``sdc`` check reads a budget against
  the mean arrival at the level's own registers, which the top's ``lclkN``
  doesn't reach, and refuses these budgets. Flat timing stands in and
  meets them (setup +151.6 ps at SS, hold +30.1 ps at FF).
* The top holds 27,467 cells against the requirements' estimate of 17,000,
  within its locked ceiling of 34,000 (``spec.rst``, "Levels").
* Every figure on an SRAM path rests on the macro's typical timing view,
  with twice the derate.
* The testbench's gaps and the mutants that survive are listed in
  ``verification.rst``. Scan is exercised on the netlists by the scan
  shift check, not by the testbench.
* The scan chain file has not been read by a pattern tool.
* The partition's own Liberty views are not compared with its layout; the
  view check covers the top.

Rebuilding
----------

You need the tools named in ``tools/README.rst``, the ASAP7 platform under
``$FLOW_HOME`` and the ``signoff`` command. From a clean checkout, with the
locked limits beside it as sign-off expects:

::

    make signoff                            # build, sign off both levels, own checks
    make signoff SIGNOFF_FLAGS=--release    # the release bars, in a run of its own
    make views                              # the hand-off views only

The layout runs at a fixed four threads a stage, and a rebuild repeats
the release's layouts exactly: the release build's finished DEF and
netlist of each level equalled those of an earlier build of the same flow
byte for byte.
