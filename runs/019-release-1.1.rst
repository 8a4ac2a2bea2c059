019: Release 1.1
================

A clean checkout of commit ``9492908`` in a folder beside the lock, with an
empty build folder, was built and signed off with ``make signoff
SIGNOFF_JOBS=2 THREADS=7``. It built the two 1.0 layouts, ran the
functional ECO on each, and signed off all four revisions two at a time.
Its first invocation, at commit ``3d8bad8``, built every layout but gave
each of the two side-by-side sign-offs the same revision, because the
placeholder of its ``xargs`` call also replaced the name of the ``REV``
variable; the base sign-off was stopped by hand, the placeholder renamed
(commit ``9492908``), the checkout brought up to date and ``make signoff``
run again on the layouts already built. It took about 70 minutes::

    SIGNOFF PASS elgafar_cre-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS elgafar_cre-final: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS elgafar_cre-base-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS elgafar_cre-final-eco1: 31 passed; not applicable: rebuilt, levels, faults
    LAYOUT CHECKS PASS                                        (each revision)
    SIM CHECKS PASS (base), (final), (base-eco1), (final-eco1)
    COMPARE PASS: die, 476 pins and the keep-out are the same in base and final, ...
    COMPARE PASS: die, 476 pins and the keep-out are the same in base and base-eco1, ...
    COMPARE PASS: die, 476 pins and the keep-out are the same in base and final-eco1, ...
    MAKE SIGNOFF PASS (base final base-eco1 final-eco1)

The record check passed on every configuration (20, 21, 22 and 23
figures), so the clean build reproduced the 1.0 layouts of runs 014 and 016
and the ECO 1 layouts of run 018. The frozen check of each ECO revision
passed against the clean build's own 1.0 DEF (6 of 6 items). The own clock
check gave a ``clk`` register skew of 0.189 ns (base ECO 1) and 0.241 ns
(final ECO 1) at slow, against 0.3 ns.

``signoff run signoff/elgafar_cre_base_eco1.toml --release`` and
``signoff run signoff/elgafar_cre_final_eco1.toml --release``, side by side
on the same build::

    PASS  frozen       6 of 6 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS elgafar_cre-base-eco1: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS elgafar_cre-final-eco1: 31 passed; not applicable: rebuilt, levels, faults

Nothing stands open: there is no pending list, and the lock applied in
this folder. ``make views REV=base-eco1`` and ``REV=final-eco1`` built and
checked every view of both ECO revisions in the same checkout::

    views: slow: 944 port checks, largest difference -6.3 ps at ring_in_data[17]/hold/ring_clk
    views: fast: 944 port checks, largest difference -4.3 ps at ring_in_data[42]/setup/ring_clk
    VIEWS CHECK PASS                                          (base-eco1)
    views: slow: 944 port checks, largest difference -20.0 ps at acc_cap_valid/hold/clk
    views: fast: 944 port checks, largest difference -10.7 ps at acc_cap_valid/hold/clk
    VIEWS CHECK PASS                                          (final-eco1)

``make picture-eco1`` drew ``doc/layout-base-eco1.png`` and
``doc/layout-final-eco1.png`` from the same layouts. Not run in this
release: the protocol models (``make model``, outside CI), which the fix
does not touch, and CI itself, which runs on the landing's clean checkout.
