r02: placement meets setup after the loop and multiplier fixes
=============================================================

Commit 414b85d, ``make cts``, four threads. The RTL differs from r01 in two
places that r01's paths pointed at, and the flow gained the hand-built clock
tree and a post-tree repair.

The Goertzel lanes' stage 2 had missed by 51 ps because ABC mapped the
group's carry-propagate adder into a ripple of MAJ cells. Stage 1 now reduces
to two rows, and stage 2 adds t[n] in one carry-save level and finishes in a
Kogge-Stone adder of instantiated kit cells, which synthesis keeps. The
coarse FFT's twiddle, W8 and window products missed by up to 52 ps because
the flow's ABC script maps for area up to the delay target, so one-stage
products became arrays. They now sum Booth rows in carry-save form over two
cycles and add over two more, 14 bits at a time.

.. code-block:: text

   Long range at SS, 5% derate, after placement (estimated wires)
   tns max 0.0
   wns max 0.0
   u_coarse_power.cnt_dropped_bins[30]_reg/D (SDFHx1_ASAP7_75t_L)  785.08  772.19   12.90 (MET)
   Total          5310484        912214           17.18%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - Synthesized cells
     - 94,736
     - 93,504
   * - Flops
     - 15,684
     - 15,924
   * - Placed instances, taps included
     - 106,138
     - 99,857
   * - Worst setup slack at placement (ps)
     - -52.1
     - +12.9
   * - Failing endpoints at placement
     - 118
     - 0
   * - Global-route overflow
     - 0
     - 0
   * - SLVT share of standard cells
     - 12.6%
     - 10.0%

The tree was built by hand this time: strong SLVT mux cells with no buffers
ahead of them, a trunk east from the mux, and taps that drive local trees,
with the group and FFT clock gates as one level. Repair after the tree met
setup; hold misses by 1.0 ps on 3 endpoints.

.. code-block:: text

   corner     pins    trunk     pads    below  insertion     skew
   ss         81.3    241.1    126.7    111.5      458.8     38.0
   tt         54.2    199.6     94.1     90.9      353.0     29.5
   ff         40.7    177.5     75.9     80.7      301.6     33.7
   budget       90      130        -      110        350       80

Skew now meets its budget at every corner, and insertion at FF; at SS and TT
the trunk alone is almost twice its share. The plan's 130 ps trunk was set for
a 322 um strip, and the strip is 406 um with the measured cell count.

The tightest paths are now in ``coarse_power``'s squarer and counter, which
still map to ripple form; they pass by 13 to 22 ps. Not run: routing, hold
after routing, IR drop.
