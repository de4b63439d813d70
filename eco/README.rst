ECO scripts
===========

These scripts made release 1.2's ECO on release 1.1's final database, and they stay for a later ECO of the same kind. Their make rules were ``eco/eco.mk`` and ``eco/checks.mk`` of commit 5df64b1, which also hold the patches of that ECO and rebuild it.

``eco_apply.py`` copies the input cones of the registers listed in ``registers.tsv`` from a new synthesized netlist (Yosys JSON) into a final database, sweeps the old cones, and routes what changed with every other wire held. It runs in an OpenROAD Python session:

.. code-block:: sh

   FLOW_BUILD=<folder> FLOW_THREADS=8 ECO_INPUT=base.odb ECO_OUTPUT=routed.odb ECO_NETLIST=<synth.json> \
     openroad -no_init -python -exit eco/eco_apply.py

``ECO_INPUT`` and ``ECO_OUTPUT`` are named inside ``FLOW_BUILD``, which also needs ``base.def`` and the base's ``base_scan_chains.txt`` (``ECO_CHAINS``). The flow's hold ECO, GDS and views rules then run on that folder with ``routed.odb`` taken as built.

``trunk_compare.py`` compares every clock trunk net of two databases (rule, driver, pins and wires) and ``eco_image.tcl`` draws the new cells among the placed ones.

A fix that only rewires the spare cells of release 2.0 (:doc:`../doc/specification`, Spare cells) adds no cell, so it needs none of the cone copy. It changes the connections of the spares it uses and routes those nets with the rest held.
