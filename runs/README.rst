Runs
====

``runs.csv`` has a row for each stage that a run reached. The ``rtl`` column
is the git tree id of ``rtl/`` that the run was built from, so that you can
tell which rows share a netlist. Rows of the 1 GHz grade (``grade_``) give
the tree id of ``grade_1ghz/`` instead, since the grade's RTL is the late
change's with those patches, and rows of the 8-lane derivative (``lane8_``)
that of ``lane8/``. Slack is in ps, at the flow's own extraction
unless the note names the sign-off run, and ``drc`` counts the router's
violations or the sign-off deck's markers. ``signoff.csv`` holds the figures
of the last recorded sign-off run, which the sign-off command compares
against.

Each ``.rst`` file records a run that decided something: the report lines,
the cause, the fix and the figures before and after.
