Register copies outside the scan chains in the flow of the layout of record
===========================================================================

Run ``chains-1`` builds the flow of commit ``6180044``, the flow of the
layout of record (run ``backend-15``), from an empty build folder through
the cloning stage, as::

    make flow-clone NUM_CORES=4

and runs the chain trace (``own-scan``) and the chain check
(``own-chains``) of commit ``e9b387a`` on its cloning-stage database. The
routed database of run ``backend-15`` was not kept, so the cloning stage,
after which no stage adds or removes a flip-flop, stands in for it.

The placement and cloning stages made 1,337 register copies, as in runs
``place-4`` and ``backend-13`` (1,329 in the first round)::

    flow: round 1: added 1329 register copies
    flow: round 2: added 4 register copies
    flow: round 1: added 4 register copies

In that flow each copy's scan input is tied to its own output, so no copy
is in a chain. Both checks fail on every copy::

    scan_chains: 21894 scan flops chained, 1337 outside every chain, 1337 violations
    scan_shift: FAIL the chain trace found 1337 violations, 1337 scan flops outside every chain
    check_chains: VIOLATION 1337 of 23231 scan flops are in no chain

The 16 chains themselves shift their pattern (250 flops in chain 0 and
1,442 or 1,443 in the others), so the shift simulation alone did not show
the copies.

The same checks on the cloning-stage database of run ``backend-16``
(commit ``408f7d3``), whose cloning stage stitches the chains again over
every scan flop, pass::

    flow: clk clocks 22995 scan flops
    flow: chain 1: 1533 flops
    scan_shift: PASS every chain shifts its pattern to scan_out after its length
    check_chains: PASS

On that database the failing input, one register copy taken out of its
chain with its scan input on its own output, fails both checks::

    scan_loose_copy: u_dense.dm_s7_valid$_SDFF_PP0_CLONE1_ taken out of its chain
    check_chains: VIOLATION 1 of 23245 scan flops are in no chain
    scan_chains: VIOLATION u_dense.dm_s7_valid$_SDFF_PP0_CLONE1_ is in no chain

No final database of either flow was checked in this run.
