=====================================
Rishiri-DPD documents
=====================================

Rishiri-DPD is a four-lane digital predistortion engine in ASAP7. The engine
specification, the interface description and the implementation plan together
form the specification of the design. The integration notes are
written for the chip team that places the engine. The documents are listed
below.

===================================  ======================  ==================================================
Document                             File                    Content
===================================  ======================  ==================================================
Rishiri-DPD engine specification     specification.rst       function, number formats, clocks, resets, scan
Rishiri-DPD interface description    interface.rst           ports, AHB-Lite slave, registers, memory windows
Rishiri-DPD implementation plan      plan.rst                sizes, floorplan, clocking, budgets, SRAMs, risks
Rishiri-DPD integration notes        integration.rst         hand-off views and requirements at the boundary
Rishiri-DPD design review            design_review.rst       review findings, fixes and the runs that cover them
Rishiri-DPD verification             verification.rst        testbench runs and what each covers
Rishiri-DPD layout reports           reports.rst             the project's own reports beside the sign-off
===================================  ======================  ==================================================
