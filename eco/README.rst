ECO scripts
===========

Release 2.1 is a metal-only ECO on release 2.0's spare cells (:doc:`../doc/specification`, ECO of release 2.1). Its make rules are in ``eco/eco.mk``, which the top ``Makefile`` includes.

- ``base_sources.py`` writes release 2.0's RTL and design description into ``build/base/`` from ``rtl/`` and ``rtl_2_0.patch``, and stops unless every file equals ``rtl_2_0.sha256``. ``flow/flow.mk`` runs it whenever it builds from ``build/base/design.json``, its default, so ``build/flow/`` holds release 2.0's layout.
- ``make check-base`` compares ``build/flow/final.def`` with run 18's digest in ``release_2_0_final_def.sha256``, and ``check-base-case`` must see it reject a copy with one wire moved by one database unit (``tests/cases/eco/nudge_def.py``).
- ``spare_eco.py`` applies ``spares_2_1.tsv`` and ``rewires_2_1.tsv`` to a copy of release 2.0's final database and routes the changed nets with every other net held. ``make eco-apply`` runs it into ``build/eco/flow/final.odb``, and ``make eco-views`` adds release 2.1's synthesis, timing reports, GDS and hand-off views by the flow's own rules.
- ``check_spare_table.py`` tests the table against release 2.0's placed database (``make -f flow/flow.mk check-spare-table``, in CI).
- ``mask_diff.py`` lists the GDS layers that differ between two streams (``make mask-diff``), and ``mask_diff_cases.sh`` runs its planted cases from ``tests/cases/mask_diff/make_cases.py``.
- ``trunk_compare.py`` compares every clock trunk net of two databases (rule, driver, pins and wires), ``make eco-trunk-compare``.
- ``spare_image.tcl`` draws the used spares and their new nets (``make spare-image``).

``make eco-own-checks`` runs release 2.1's own checks: the checks of the stages before the final database on ``build/flow/``, those of the final layout on ``build/eco/flow/``, and the ECO's own.

The scripts of release 1.2's ECO stay for a later ECO that adds cells. ``eco_apply.py`` copies the input cones of the registers listed in ``registers.tsv`` from a new synthesized netlist (Yosys JSON) into a final database, sweeps the old cones, and routes what changed with every other wire held, and ``eco_image.tcl`` draws the new cells. Their make rules were ``eco/eco.mk`` and ``eco/checks.mk`` of commit 5df64b1, which also hold the patches of that ECO and rebuild it.
