====================================================
Release 1.2's cancel-only ECO
====================================================

The files in this folder are the scripts, patch and configurations of
the functional ECO that made release 1.2 on the routed layouts of release
1.1. The mainline RTL now holds that change, and the layouts of the head
are built from it, so no make target, CI step or sign-off run of the head
uses these files.

They run at commit 0000116, where they stand at the paths below, as the
README of that commit describes (``make eco``, ``make eco-views`` and the
sign-off configurations ``cob_slice_eco`` and ``cob_slice_reduced_eco``).
The synthesis script of the added logic stays in ``tools/synth_patch.tcl``.

=================================== ======================================
Here                                At commit 0000116
=================================== ======================================
``eco/*.patch``, ``eco/*.sv``,      Same paths
``eco/*.sdc``, ``eco/*.mk``,
``eco/design.json``
``eco/flow/eco.tcl``,               ``flow/eco.tcl``,
``eco/flow/eco_paths.tcl``          ``flow/eco_paths.tcl``
``eco/scripts/eco_logic.py``,       ``scripts/eco_logic.py``,
``eco/scripts/clock_change.py``     ``scripts/clock_change.py``
``eco/signoff/*.toml``              ``signoff/*.toml``
``tools/synth_patch.tcl``           Same path
=================================== ======================================
