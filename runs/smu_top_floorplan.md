# smu_top floorplan

The top is 215.46 by 454.68 um (core 213.3 by 452.52 um). The four engines
stand in one column, all R0, with 4.32 um channels between them. The west strip
holds the gamma/beta store and the logic that feeds the engines, the east strip
the writeback port, and the south strip the register block and the reset
synchronizers. The top routes on M1 to M7 and crosses the engines on M7 only.

## Size

The height is set by the engine column, so the strips are made as thin as their
contents allow. The top's own logic comes from its first synthesis at 909 ps
with the engine as a black box.

| item | value |
| --- | --- |
| synthesized cells of the top | 23,680 (3,742 flops) |
| synthesized standard-cell area | 3,034 um2 |
| engine column, 4 x 108.0 + 3 x 4.32 um | 444.96 um |
| west strip | 28.62 um |
| east strip | 6.48 um |
| south strip | 5.4 um |
| north margin | 2.16 um |
| core area | 96,523 um2 |
| engine footprints, 4 x 178.2 x 108.0 um | 76,982 um2 |
| store footprints, 4 x 16.72 x 84.0 um | 5,618 um2 |
| free area | 13,923 um2 |

At placement, with scan, spares, port buffers and repair, the top's cells come
to about 3,500 um2, or 25% of the free area. The floorplan check holds the top
to 15 to 60% at placement, because its core follows the engine column and not
its own logic.

## West strip

The four `fakeram_256x128` stand flush with the west edge of the core, flipped
(MY) so that their pins face east, with about 36 um between them. East of the
store, 10.8 um of rows hold the drain port, the distributor, the gamma/beta
broadcast spine, the pass-2 controller and the shared unit, which with the gaps
between the macros give about 6,700 um2 for 2,800 um2 of cells. The drain pins
are on M6, so they pass over the store.

| content | area after synthesis |
| --- | --- |
| shared unit | 1,290 um2 |
| drain port | 313 um2 |
| gamma/beta store logic | 291 um2 |
| pass-2 controller | 231 um2 |
| distributor | 165 um2 |

## Pins

| prefix | edge | layer |
| --- | --- | --- |
| `drn_`, `clk`, `rst_n` | west, `clk` and `rst_n` at the middle | M6 |
| `wb_` | east | M4 |
| `reg_` | south | M5 |
| `scan_` | north | M5 |

## Power grid

M1 and M2 rails follow the rows, with M5 and M6 straps at 5.4 um in the strips
and channels, as in the engine. M7 straps of 0.544 um at a 10.8 um pitch cover
the whole die and carry the supply pins. Over each engine they drop onto the
engine's M6 straps through V6 arrays at a cut pitch of 0.34 um, because
pdngen's default arrays break the V6 spacing rule. The store's M4 stripes are
reached from the M5 straps.

The budget is 2.0% of the supply. Fed from the M7 pins, the top's own rails see
the same drop as the engine's (about 2 mV over a 6 mW store), and the engines'
current only passes the V6 arrays under the M7 pins.

## Scan and spares

The top's flops other than the reset synchronizers (which have an asynchronous
reset) are swapped to SDFH. Chains 16 to 18 are stitched over the `clk` flops
and chain 19 over the `reg_clk` flops, and no chain ends on a synchronizer's
first stage. Chains 0 to 15 run through the engines. Spare groups follow the
engine's rules, with an extra cluster of 30 logic spares at the register block.
