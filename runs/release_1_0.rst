==============================
Release 1.0: signoff --release
==============================

Release 1.0 is commit f5bf134, whose message begins "Release 1.0". Its
design, flow, constraints and checks are those of 356ee40, and the commits
after 356ee40 change only documents and run records (README, ``doc/``,
``runs/``). The seventh full pass built 356ee40 from an empty folder on a
clean clone with ``make signoff SIGNOFF_ARGS=--record`` and gave SIGNOFF
PASS with every own check passing. ``runs/signoff.csv`` held that run's
figures until release 1.2.

The release's hand-off views are those that ``make views`` builds from its
routed database (``build/flow/results/``): GDS, LEF, Liberty for ``func``
and ``shift`` at SS, TT and FF, the Verilog netlist, SPEF at each corner
and the SDC of both modes. The integration notes describe them.

The same clone was then moved to f5bf134 (``git pull``, with no file of the
flow changed) and ran ``make signoff SIGNOFF_ARGS=--release``. ``make``
rebuilt no stage, since every content stamp was unchanged; it copied the
views into ``build/flow/views``, ran the sign-off command with
``--release`` and then the project's own checks and the views read-back.
It took 3,324 s.

The sign-off command's last line::

    SIGNOFF PASS pebble_ulfe: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and no check
left unrun. Against the seventh pass's run, the ``record`` check now ran:
the run's 16 main figures lie within 2% of ``runs/signoff.csv`` (16 of 16
passed). Every own check passed again (clock report and lane offsets at SS
and FF, MTBF, cell mix, scan shift, four-state reset) and so did
``make views-check`` (351 s).

Not applicable, as the command reports: ``frozen`` (the configuration
freezes nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt``
(no committed view is listed), ``levels`` (no hardened block inside) and
``faults`` (no planted fault is listed).

Open in the release
-------------------

The release leaves open the CI time, the cell count against the
requirements' figure of about 50,000, and the small margin of the core
clock's insertion at SS.
