D3: sign-off DRC draws on P4's layout
=====================================

Layout: run P4's final GDS of ``dmas_slice_1g2`` (``build/flow_1g2``), the
repaired RTL. Each draw is ``signoff run signoff/dmas_slice_1g2.toml
--only drc --seed N -j 3 --out build/signoff/p4_drc/drc_sN``, at the lowest
CPU priority, two to four at a time: seeds 2 to 27, the first 26 of the
seeds that runs D1 and D2 drew on P3's layout. With the default draw of
P4's whole sign-off run, 27 draws.

Every draw passed: ``drc`` 3 of 3 items, 0 judged violations, the deck on
77 of the die's 384 windows (830 to 941 s a draw). The markers in rules
that stock blocks break too (31,955 to 37,054 a draw, in 15 or 16 rules)
are not judged, as in every sign-off run.

Windows counted by ``make drc-windows GRADE=1g2
DRC_DRAWS="build/signoff/dmas_slice_1g2/drc build/signoff/p4_drc/drc_s2/drc
... build/signoff/p4_drc/drc_s27/drc"``:

- after 6 draws 191; after 11 draws 217; after 16 draws 229; after 21
  draws 235; after 27 draws **238 of 384**;
- **FAIL: 238 distinct windows, fewer than 249** (1.0's count, the bar
  of ``make drc-windows``). The draws were stopped when the working
  session's time for runs ended, not because the count had settled.
  The 146 windows not drawn, on a 24 x 16 map of the die (north at the
  top, '#' drawn)::

    ..#####.#....###.##.#...
    #.###..#..#.#########...
    ##.##.###############...
    #....###################
    ########################
    ########################
    ########################
    ######################.#
    ##..##...##...##...##...
    .#..##..###...##...#....
    ..#.##...##...##...##...
    #...##...##...##...##.##
    ##..##..###...##...##...
    #...##...##...##...##..#
    #...##...##...##...##.#.
    ....##...##...##.......#

  115 of them lie in the south half, over the bank row, where the SRAMs
  are black boxes to the deck and the draw, which favours windows with
  more signal wires, rarely goes; the rest lie mostly at the north edge
  and in the northeast keep-out.

What this does and does not show: 238 windows of P4's layout are clean
under the kit's deck; the other 146 were not drawn. P3's layout reached
249 windows after 34 draws (run D2); more draws on P4's layout are
open.
