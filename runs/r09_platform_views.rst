R09: views of the flow's platform
=================================

The early sign-off run on R08's placed DEF stopped before any check: its reader found no rule
viaTop1Array for the grid's vias from Metal5 to TopMetal1. The layout had been made with the kit's
technology LEF, which names that rule, while sign-off reads the technology LEF of the flow's platform
folder, which calls it viagen56. The cell LEF and the cells' Liberty differ between the two folders too.

Synthesis, layout, the layout check and the pictures now read every view from the platform folder. The
early run then read the DEF, and its checks gave:

========================== ============================= ======================================
Check                      Configuration as it stands     With ports of every mode listed
========================== ============================= ======================================
lock                       pass                          pass
exceptions                 pass (3 of 3)                 pass (3 of 3)
constrained                pass (26 of 26)               pass (26 of 26)
sdc                        fail (18 of 30)               pass (30 of 30)
========================== ============================= ======================================

The sdc check fails where the SDC gives a port a delay, driver or load that no port entry of the
configuration covers: the scan ports in every mode, the pixel and link ports in the test modes, and the
drivers of the clock and reset ports. The second column adds entries for them (scan ports at 25% of
their chain's period, the functional budgets in the test modes, drivers on clocks and resets) and the
scan insertion.
