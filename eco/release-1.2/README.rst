Metal change of release 1.2
===========================

The scripts and the patch of release 1.2, revision 0x02, which made the
saturating counters from the top's spare cells on the base layers of release
1.1. Later layouts are built on new base layers and do not need them, so
neither the Makefile nor the landing checks of this checkout read this folder.
They are kept here as they stood at the release.

They run at commit 449edbd, release 1.2, where they stand as
``flow/emi_scan/metal_eco.tcl``, ``flow/emi_scan/metal_patch.tcl``,
``scripts/metal_eco.mk``, ``scripts/layer_changes.py`` and
``scripts/patch_image.tcl``, and where the Makefile's rules ``metal-eco`` and
``metal-eco-record`` and ``make signoff`` run them; the README of that commit
says how.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``metal_eco.tcl``
     - the change on release 1.1's routed top: spare gates take the patch, the
       touched nets are routed again
   * - ``metal_patch.tcl``
     - the patch itself, gate by gate
   * - ``metal_eco.mk``
     - the records of the change: picture, changed layers, spares used
   * - ``layer_changes.py``
     - the GDS layers that differ between two tops
   * - ``patch_image.tcl``
     - the picture of the patched area
