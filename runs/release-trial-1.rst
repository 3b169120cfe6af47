Release trial 1: the release bars on the working builds
=======================================================

``signoff run signoff/jrx_link.toml --release`` and ``signoff run signoff/jrx.toml --release`` (``-j 4``,
scratch output folders, no record) on the final databases of ``jrx_link-route-10`` and
``jrx-route-12`` in the working build folder, at commit ``87c5855``. This is not release 1.0, which
needs ``make signoff`` from a clean checkout first.

::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS jrx_link: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS jrx: 31 passed; not applicable: frozen, rebuilt, faults

With ``--release`` the ``record`` check compares the figures with ``runs/signoff.csv`` and passes at
both levels, and nothing else changes from the recorded runs. No ``[[rebuilt]]`` view is listed, so
sign-off does not compare committed views with rebuilt ones.

A clean clone of ``87c5855`` was started on ``make signoff`` in a build folder of its own, to time a
release run and see whether it reproduces these databases; its state is given in the README.
