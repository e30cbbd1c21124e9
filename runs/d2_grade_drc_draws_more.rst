D2: more sign-off DRC draws on the grade's layout
=================================================

Layout: run P3's final GDS of ``dmas_slice_1g2`` (``build/flow_1g2``), as in
run D1. Each draw is ``signoff run signoff/dmas_slice_1g2.toml --only drc
--seed N -j 3 --out build/signoff/1g2/drc_sN``, run at the lowest CPU
priority, two or three at a time, beside the grade's clean-checkout build.
Seventeen draws finished: N = 21 to 28, 46 to 51 and 71 to 73. Draws 29,
52 and 74 were stopped before they finished once the count was reached;
their folders were removed and they are not counted.

Every finished draw passed: ``drc`` 3 of 3 items, ``drc_violations`` 0, the
deck on 77 of the die's 384 windows (1,794 to 2,427 s a draw). The markers
in rules that stock blocks break too (32,322 to 35,326 a draw) are not
judged, as in every sign-off run.

Windows counted by ``make drc-windows GRADE=1g2
DRC_DRAWS="build/signoff/1g2/record/drc $(sort $(wildcard
build/signoff/1g2/drc_s*/drc))"`` (``scripts/drc_windows.py`` over the
default draw of P3's ``--record`` run, D1's seeds 2 to 20 and these 17
draws, 37 in all; the default ``DRC_DRAWS`` looks for the default draw in
``build/signoff/dmas_slice_1g2/drc``, which this build folder no longer
holds, and the script fails there with no window files):

- after D1's 20 draws 239; after 26 draws 241; after 31 draws 247; after
  34 draws 251; after 37 draws **254 of 384**;
- **PASS: 254 distinct windows, at least 249** (1.0's count). The 130
  windows not drawn, on a 24 x 16 map of the die (north at the top, '#'
  drawn)::

    .#########.#..##.##.#...
    #.####.##############...
    ##.##.###############...
    ##..##################.#
    ########################
    ########################
    ########################
    ########################
    ##..##...##...##...##.#.
    #.#.##..###...##...#...#
    ..#.##...##...##...##...
    #...##...##...##...##.##
    ###.##..###...##...##.#.
    #...##...##...##...##.##
    #...##...##...##...##.#.
    ....##...##...##...#...#

  108 of them lie in the south half, over the bank row, where the SRAMs
  are black boxes and only their pins, the straps and the wires over them
  are drawn; 22 lie in the north half, at the north edge and in the
  northeast keep-out (3 x 3 windows at the top right).

Why the count grows slowly: sign-off's help says that in a large block the
draw favours windows that hold more wires. Windows over the banks hold few
signal wires, so a new seed seldom reaches them (one new window every
three draws or so after 20 draws).

The draws ran on P3's layout. They stand for the grade's release layout
only where its final DEF is P3's byte for byte; the clean-checkout build
compares the two.
