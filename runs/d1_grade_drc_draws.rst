D1: sign-off DRC draws on the grade's layout
============================================

Layout: run P3's final GDS of ``dmas_slice_1g2`` (``build/flow_1g2``).
Each draw is ``signoff run signoff/dmas_slice_1g2.toml --only drc --seed N
-j 4 --out build/signoff/1g2/drc_sN`` (``-j 3`` for N = 17 to 20), N = 2
to 20, beside P3's default draw: 20 draws of 77 windows each.

Every draw passed with 0 judged violations (1,195 to 1,808 s a draw; seeds
9 and 10, held while the machine ran two detailed routes, 4,844 and 4,781
s). The markers in rules that stock blocks break too are not judged, as in
every sign-off run.

Windows counted by ``make drc-windows GRADE=1g2`` (``scripts/drc_windows.py``
over the default draw of P3's ``--record`` run and the 19 seeded draws),
which fails below 249:

- after 2 draws 117 distinct windows, after 16 draws 232, after 20 draws
  **239 of 384**; the count rises by about two a draw at the end;
- **FAIL: 239 distinct windows, fewer than 249.** The 145 windows not
  drawn, on a 24 x 16 map of the die (north at the top, '#' drawn)::

    ..#####.##....##.##.#...
    ..####.##############...
    ##.##..##############...
    #...#################..#
    ########################
    ########################
    ########################
    ######################.#
    ##..##...##...##...##.#.
    ....##..###...##...#....
    ..#.##...##...##...##...
    #...##...##...##...#..##
    ###.##..###...##...##...
    #...##...##...##...##..#
    #...##...##...##...##.#.
    ....##...##...##.......#

  115 of them lie in the south half: the bank row, whose SRAMs are black
  boxes with only their pins, the straps and the wires over them. Only the
  columns over the channels between banks are drawn there. 30 lie in the
  north half, at the edges and in the keep-out corner.

The 1.0 record gives 249 windows after 16 draws. That figure was counted
before this script existed, so the two counts may not use the same
method; the script has not been run on 1.0's draws.
