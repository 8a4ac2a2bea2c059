021: Release 1.2
================

A clean checkout of commit ``b075744`` in a folder beside the lock, with an
empty build folder, was built with ``make signoff SIGNOFF_JOBS=2
THREADS=7``. It built the two 1.0 layouts, the functional ECO on each and
the spare cells on each ECO 1 layout in about seven minutes, and began the
sign-offs. The simulation checks of the spare revisions would have failed:
the scan trace counted the spare flip-flops, which are kept off the chains,
as scan flops on no chain (seen on the development build)::

    scan: FAIL 148 scan flops on no chain, first spare_00_flop_reset

The run was stopped during the sign-off of the ECO 1 revisions. The trace
now leaves out flops named ``spare_`` and fails if one of them is on a
chain; with real chain flops named as spares it fails as it should::

    scan: FAIL 56 spare flops on a chain, first \u_seq.u_copy0.registers[0]$_DFF_PP0_

The checkout was brought up to commit ``11b2f0f`` and ``make signoff`` run
again on the layouts already built (no stage was redone). The sign-offs
took 64 minutes::

    SIGNOFF PASS elgafar_cre-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS elgafar_cre-final: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS elgafar_cre-base-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS elgafar_cre-final-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS elgafar_cre-base-spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS elgafar_cre-final-spare: 31 passed; not applicable: rebuilt, levels, faults
    LAYOUT CHECKS PASS                                        (each revision)
    SIM CHECKS PASS                                           (each revision)
    COMPARE PASS: die, 476 pins and the keep-out are the same in base and base-spare, and the keep-out is empty
    COMPARE PASS: die, 476 pins and the keep-out are the same in base and final-spare, and the keep-out is empty
    MAKE SIGNOFF PASS (base final base-eco1 final-eco1 base-spare final-spare)

The record check passed on every configuration (20 to 23 figures), so the
clean build reproduced the 1.0, 1.1 and 1.2 layouts of runs 014, 016, 018
and 020 within its tolerance. The ECO 1 configurations ran the longer
cancel sweep of this release. The final spare layout of this build differs
from that of run 020 in the wires of one net (the spare stage of run 020
ran at six threads, this one at seven). The frozen check of each spare
revision passed against this build's own 1.1 DEF::

    PASS  frozen       7 of 7 items passed
            note: netlist: frozen.except allows 1110 changes
            note: clock_tree: frozen.except allows 148 changes

The floorplan check's spare rules on the final layouts::

    ok   1110 spare cells in 74 complete islands of 13 functions, 2294 inputs on 296 tie nets of their own island, outputs open
    ok   every one of 27097 logic cells has an island centre within 148.1 um, at most 150 um allowed; islands reach 224.1 um from their centre
    ok   1185 spare cells in 79 complete islands of 13 functions, 2449 inputs on 316 tie nets of their own island, outputs open
    ok   every one of 27318 logic cells has an island centre within 145.7 um, at most 150 um allowed; islands reach 217.5 um from their centre

The own clock check shows what the rerouted clock leaf wires did: the
latest ``clk`` register at slow moved from 2.321 to 2.331 ns (base) and
from 2.654 to 2.666 ns (final), and the register skew from 0.189 to 0.198
ns and from 0.241 to 0.253 ns, against 0.3 ns.

``signoff run signoff/elgafar_cre_base_spare.toml --release`` and
``signoff run signoff/elgafar_cre_final_spare.toml --release``, side by side
on the same build::

    PASS  frozen       7 of 7 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS elgafar_cre-base-spare: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS elgafar_cre-final-spare: 31 passed; not applicable: rebuilt, levels, faults

Nothing stands open: there is no pending list, and the lock applied in
this folder.

``make views REV=base-spare`` and ``REV=final-spare`` built and checked
every view of both spare revisions in the same checkout::

    views: slow: 944 port checks, largest difference -6.4 ps at ring_in_data[17]/hold/ring_clk
    views: fast: 944 port checks, largest difference -4.2 ps at ring_in_data[42]/setup/ring_clk
    VIEWS CHECK PASS                                          (base-spare)
    views: slow: 944 port checks, largest difference -19.9 ps at acc_cap_valid/hold/clk
    views: fast: 944 port checks, largest difference -10.7 ps at acc_cap_valid/hold/clk
    VIEWS CHECK PASS                                          (final-spare)

Not run in this release: the protocol models (``make model``, outside CI),
which the spares do not touch, and CI itself, which runs on the landing's
clean checkout.
