==========
RTL freeze
==========

The RTL of ``ovd`` is frozen at commit ``8ebe774``, the last commit that
changed ``rtl/`` or ``macros/``. The freeze holds the figures below; they come
from ``make synth`` and the floorplan stage on that RTL (run 6, see
``runs/signoff_run6.rst``), and the derivation is in
``doc/specification.rst``, sections 8.1 and 8.4.

==================================  ===========================================
Item                                Value
==================================  ===========================================
RTL commit                          ``8ebe774``
``ARRAY_WIDTH``                     4 (32 multipliers, 54 cycles a voxel)
Synthesized cells                   36,064 (8,634 registers)
Synthesized standard-cell area      5,351.1 um2 (LEF footprints; 5,350.8 um2 at
                                    the first synthesis, ``2996599``)
Macro footprint                     7,174.0 um2 (eight ``fakeram_256x64``, one
                                    ``fakeram7_64x256``)
Core area at 53%                    (5,351.1 + 7,174.0) / 0.53 = 23,632.2 um2
Die outline                         83.592 x 292.572 um, aspect 3.5:1, long
                                    edges west and east
Die area                            24,456.7 um2
Core                                81.432 x 290.250 um = 23,635.6 um2 on whole
                                    rows, 53.0% starting utilization
==================================  ===========================================

The Makefile holds the outline as ``DIE_WIDTH`` and ``DIE_HEIGHT``, so that a
later netlist keeps it and the neighbours' abutment does not move. From here
on, a change to the RTL needs a reason from a report, a review or a failing
test, named in its commit.

Release 1.1
===========

Release 1.1 changes the RTL of ``ovd_regs`` for a failing test. In release
1.0 a write of GEOMETRY with ``ROW_COUNT`` 0 is taken, and a frame started
with it never ends, so BUSY stays high until a core reset. With the release
1.1 testbench, ``test=limits`` fails on the release 1.0 RTL with that hang
(``runs/release_1.1_case.rst``, design review R3).

The change refuses a write of GEOMETRY with ``wstrb[1]`` set and ``ROW_COUNT``
0 or above 200. The write is answered with SLVERR, and the same condition
holds off the geometry clock gate, so no field changes. INFO reads
``REVISION`` in bits 7:4, 1 for release 1.1 where release 1.0 reads 0. No
register is added, and no other module changes.

The change is made as a metal-only ECO on the release 1.0 database. Its RTL
and testbench changes are ``eco/ovd_1_1.patch``, which is applied to a copy.
``rtl/``, ``tb/``, ``design.json``, ``flow/`` and ``constraints/`` stay as
frozen, so that make still rebuilds release 1.0. The figures above remain
those of release 1.0, and the outline does not move.
