Power grid and bumps
====================

Supply enters the block from an area array of bumps over the whole outline and reaches the cells through a mesh from M9 down to the rails.
The tiles carry their own grid up to M6, and the top joins their M6 pins from its M7 straps.
M8 and M9 carry power only.

Bump map
--------

The bumps sit on a 50 um pitch over the whole outline, the first at (25, 25) um from the lower-left corner, with VDD and VSS alternating in both directions (VDD where row plus column is even).
Each bump lands on the M9 straps under a pad opening taken as 20 um (40% of the pitch), and a bump is kept where its pad lies wholly inside the die.
``scripts/bumpmap.py`` generates the map from the die outline of the floorplan (``make bump-cfg_top``) and writes:

* ``build/bump/cfg_top_bumps.csv``: name, net, centre, row, column, pad size and layer of every bump
* ``build/bump/cfg_top_bumps.png``: a picture of the die, the tiles and the bumps
* ``build/bump/cfg_top_VDD.vsrc`` and ``cfg_top_VSS.vsrc``: the same bumps as sources for the grid analysis
* ``build/bump/cfg_top_sources.toml``, from the floorplan's straps: the sign-off feed points (below)

The die of 243.648 x 555.264 um takes five columns and eleven rows, 55 bumps: 28 VDD and 27 VSS.
The tile placements are not multiples of the pitch, so each tile has two or three bump centres per rail over it, each at its own offset.

Top grid
--------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch of a VDD-VSS pair (um)
     - Where
   * - M1, M2
     - rails
     - 0.018
     - row pairs
     - spine and edge strips
   * - M5
     - straps
     - 0.12
     - 2.16
     - spine, and one pair of its own in each edge strip
   * - M6
     - straps
     - 0.288
     - 5.4
     - spine, channels and edge strips
   * - M7
     - straps
     - 0.544
     - 10.8
     - over the tiles and the spine, and one pair of its own in each edge strip
   * - M8
     - straps, power only
     - 1.6
     - 5.4
     - whole die, to the edges
   * - M9
     - straps, power only
     - 1.6
     - 5.4
     - whole die, to the edges

Vias join M1 to M2, M2 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to M9.
The M6 to M7 arrays use a cut pitch of 0.08 um and the M8 to M9 arrays one of 0.114 um, because the generator's default arrays break the kit's via spacing on those layers.
Over each tile a macro grid joins the tile's M6 supply pins to the M7 straps above them with the same 0.08 um cut pitch.

The edge strips are 2.3 um wide, narrower than the strap pitch, so a regular pitch would put only one net, or none, into a strip.
Each strip therefore gets its own VSS and VDD pair on M5 and on M7, 0.4 um in from the die edge, and the regular M5 and M7 straps start 1 um inside the stacks.
The M8 and M9 straps are wide and close (60% of each layer), because the grid's drop is set by how far the current spreads from a 20 um pad on thin upper metal (0.4 ohm a square).

The pieces of each net's M9 straps under its own bumps' pads are the net's pins, so the layout states where the supply enters.

Sign-off feed
-------------

Sign-off feeds each rail at its bumps over a pad-sized region, not at one point.
``scripts/bumpmap.py --sources`` reads the DEF of the floorplan, where the grid is laid once and for all, and lists, for every bump, the crossings of its net's M9 and M8 straps under its pad, where the grid analysis has nodes.
These points go into the top's sign-off configuration as ``power.sources``:

.. code-block:: toml

   [power]
   sources.VDD = [["M9", 19.900, 19.900], ["M9", 19.900, 25.300], ...]
   sources.VSS = [...]

IR budget
---------

The limit is 3% static drop per rail at 1.25 times the peak workload's power.
Static drop is linear in current, so that is 2.4% at peak power, which is what sign-off measures on the peak workload.
The drops of the two levels add, so the budget is shared out:

.. list-table::
   :header-rows: 1

   * - Level
     - Share at peak power
     - Share at 1.25 times peak
     - Measured by
   * - Tile, from its M6 pins to its cells
     - 0.5%
     - 0.625%
     - the tile's sign-off, fed at its pins
   * - Top, from the bumps to the tiles' M6 pins and the spine's cells
     - 1.9%
     - 2.375%
     - the top's sign-off, fed at the bumps
   * - Sum
     - 2.4%
     - 3%
     - the per-instance report, tile by tile

The tile's own drop is small, since its M6 pins sit over all of it.
Most of the budget goes to the top, where one bump per rail may serve a large part of a tile.

Per-instance report
-------------------

``make ir-report`` runs the grid analysis on the routed top at TT with the bumps as 20 um sources and writes the drop of each tile instance and rail at 1.25 times peak power (``build/ir_report/ir/reports/ir_instances.txt``).
Each tile draws the power that the tile's sign-off power check measured in the workload's peak window (``TILE_SIGNOFF_POWER_MW``), spread evenly over pieces of its M6 supply pins, so the drop is read along each pin.
The spine's cells draw what the timer gives at an input activity of 0.5 with the extracted wires.
Static drop is linear in current, so the analysis runs at peak power and every drop is scaled by 1.25. The tile's own drop is its sign-off figure, scaled the same way, and is added to the top's drop at that instance.
``make ir-report-cases`` shows the report failing with tiles at 100 mW and with the tile's sign-off report missing.

Run top-11 with the tile of run tile-5 (42.96 mW at TT) gave:

.. list-table::
   :header-rows: 1

   * - Rail
     - Top at the worst tile
     - Tile's own
     - Sum at 1.25 times peak
     - Spine's cells
   * - VDD
     - 1.138% (``u_tile0``)
     - 0.327%
     - 1.465%
     - 1.535%
   * - VSS
     - 1.431% (``u_tile7``)
     - 0.315%
     - 1.746%
     - 1.498%

The worst drops lie at the die's corners and between bumps at the south end of the spine, where the port buffers and the ingress draw most.
Sign-off's own ir check of the top, fed at the strap crossings under the bumps with each tile at its own run's power, read 1.39% on VDD and 1.06% on VSS at peak power on run top-5.
An earlier grid with M5 and M6 at a 10.8 um pitch dropped 2.7% at the plan's 27 mW a tile, nearly all of it in the rails on their way to the M5 straps, which set the M5 pitch at 2.16 um.
