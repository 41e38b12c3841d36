Run r04: placement after the shared carry-save tree
===================================================

Commit c320750 moved the identical 3:2 compression of the multiplier and the
matched filter into one module, ``rxfe_carry_save_tree``. The logic did not
change and all testbench runs passed, but the CI run of that commit (a clean
clone, ``make ci`` on 8 threads) synthesized and placed differently:

::

    (placement repair, start)  0* | ... | -171.377 | -30491.0 | -17227.2 | 332 | u_pilot_path/comb_i[30]_reg/D
    worst slack max -135.75
    tns max -5572.81

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS before repair (ps)
     - After repair (ps)
     - TNS after repair (ps)
   * - r02 (commit 8711e75 RTL)
     - -92.7
     - -37.5
     - -170
   * - r04 (commit c320750)
     - -171.4
     - -135.8
     - -5,573

The worst path is again the CIC's block output in the pilot path, which the
change did not touch, so the difference is placement noise on a path that
has no margin. The refactor was reverted to keep the placed slack within the
5% goal, and the CIC's five-operand block output stays the first RTL change
to make (a pipelined block sum, with a beat taken from another stage of the
24-beat pilot loop). The floorplan, scan and early sign-off checks passed in
this run as in r02.
