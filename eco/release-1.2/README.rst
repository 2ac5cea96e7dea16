Release 1.2 ECO
===============

These files are the functional ECO of releases 1.1 and 1.2, kept as they
were. They change STATUS.PENDING so that it clears at the edge of a
section's first beat, by removing one flop from release 1.0's routed
database (runs ``011-eco-pending-clear`` and ``013-eco-form``). From release
2.0 on, ``rtl/`` holds that change and the flow lays the design out afresh,
so the current build and CI use none of these files.

They run at commit ``f67b849`` (release 1.2), where they stand at these
paths:

.. list-table::
   :header-rows: 1

   * - File here
     - Path at ``f67b849``
     - Content
   * - ``rtl.patch``
     - ``eco/rtl.patch``
     - The RTL change, applied to a copy of release 1.0's ``rtl/``
   * - ``tb.patch``
     - ``eco/tb.patch``
     - The bench runs that hold only with the change
   * - ``design.json``
     - ``eco/design.json``
     - The ECO's design description for the sign-off command
   * - ``eco.tcl``
     - ``flow/eco.tcl``
     - The ECO script on the frozen routed database
   * - ``eco.mk``
     - ``mk/eco.mk``
     - Make rules that apply the patches and run the script
   * - ``saltpan_vrc_eco.toml``
     - ``signoff/saltpan_vrc_eco.toml``
     - The ECO's sign-off configuration, with its ``[frozen]`` table
   * - ``tools/eco/release-1.2/eco.mk``
     - ``tools/eco.mk``
     - The ECO's synthesis and equivalence rules

To run them, check out ``f67b849`` and run ``make signoff`` there, as run
``014-release-1.2`` describes.
