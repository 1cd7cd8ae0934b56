Mangawhai-ILD documents
=======================

* `Specification <spec.rst>`_: the design, its pipeline, length rules, floorplan and verification plan.
* `Interface <interface.rst>`_: every port, protocol, register and reset as seen from outside.
* `Budgets <budgets.rst>`_: the port budgets of each partition.
* `Bus table <bus_table.rst>`_: every bus between the levels, with its layers, repeaters, tracks and flat slack.
* `Floorplan <floorplan.rst>`_: the outline, regions, pin plan and power grid as implemented.
* `Design review <design_review.rst>`_: the faults found in the plan, their fixes and covering runs.
* `Integration notes <integration.rst>`_: clocks, resets, port timing, scan, power and views for chip integration.
* `Release notes <release_notes.rst>`_: each release with its build run, verdicts, figures against the release before and known weaknesses.
