# smu_engine floorplan

The engine is a rectangle of 178.2 by 108.0 um (core 176.04 by 105.84 um, 392
rows) with its four row banks along the north edge and the scale register file
on the south edge. Signals and supplies stay on M1 to M6, and the supply pins
are the M6 straps.

## Size

The core is sized from the first synthesis at 909 ps (SS corner, LVT and RVT,
no adder map, `-noabc`), which has more than twice the cells of the plan. The
plan's 135 by 82 um would put the synthesized cells alone at 97% of the free
area, so the engine was enlarged to keep the 56% target.

| item | value |
| --- | --- |
| synthesized cells | 59,586 (5,565 flops) |
| synthesized standard-cell area | 7,320 um2 |
| scan swap, DFFHQNx1 to SDFHx1 (+0.073 um2 a flop) | +406 um2 |
| spares, 2% of the cell area | about 155 um2 |
| taps, one per 25 um of row | about 100 um2 |
| core area | 18,632 um2 |
| macro footprints, 4 x 702.2 + 234.1 um2 | 3,043 um2 |
| free area | 15,589 um2 |

Utilization counts every standard cell (taps and spares included, fill and
decap left out) over the core area less the macro footprints.

| stage | cell area | utilization |
| --- | --- | --- |
| placement, after buffering (+4%) | about 8,290 um2 | 53% |
| routed, +8% | about 8,600 um2 | 55% |
| routed, +12% | about 8,900 um2 | 57% |
| routed, +24% | about 9,840 um2 | 63% |

The floorplan check allows 48 to 60% at placement and 50 to 64% later.

## Macros

| macro | count | orientation | place |
| --- | --- | --- | --- |
| `fakeram_256x64` | 4 | MY, R0, MY, R0 | north edge, 13 um from the west and east edges |
| `fakeregfile_64x64` | 1 | R0 | south edge, centred |

Each pair of banks faces a 10.8 um channel (8.64 um of rows inside the 1.08 um
keep-outs). Both banks of a pair put 73 inputs and 64 outputs on it. With five
BUFx2 of hold repair on every input and a scan flop on every pin, a pair needs
about 164 um2, which fills 45% of the channel's 363 um2. The register file sits
between the pass-1 logic on the west and the requantizer on the east, with its
pins facing west.

## Pins

All pins are on M4. The west edge carries `ctl_`, `st_`, `in_`, `gb_data`,
`clk`, `rst_n`, `scan_en` and `scan_in`, spread evenly over the edge in that
order. The east edge carries `out_`, `scan_out` and `spare_out`.

## Power grid

M1 and M2 rails follow the rows. M5 straps (0.12 um) run north to south and
M6 straps (0.288 um) west to east, both at a 5.4 um pitch, and the M6 straps
are the supply pins. The banks and the register file have M4 supply stripes
across their width, reached by the M5 straps that pass over them.

The budget is 1.0% of the supply (6.3 mV at 0.63 V). The densest current is
over a bank, 6 mW on 702 um2 at 0.7 V, or 12.2 uA/um2. Fed from the M6 pins,
the static drop is then:

| path | resistance | current | drop |
| --- | --- | --- | --- |
| M1 and M2 rails in parallel, 5.4 um between M5 straps | 28 ohm/um | 36 uA | 0.7 mV |
| M5 strap, 5.4 um between M6 straps | 3.9 ohm/um | 356 uA | 0.9 mV |
| vias M2 to M6 | | | about 0.5 mV |
| total | | | about 2.1 mV (0.33%) |

## Scan and spares

Every flop is swapped to SDFH after the floorplan. After global placement the
flops are cut into four bands by height, one chain each, and stitched in
columns from west to east. Spare groups stand on a grid of at most 24 um, so
that every flop is within 25 um of one, and grid points on a macro are dropped.
Each group has rows of NAND2, NOR2, INV, XOR2, AOI21, OAI21 and BUF, each row
with its own TIELO, enough rows for 2% of the cell area, and one SDFH on the
leaf clock net of its nearest flop. A cluster of 30 logic spares, 8 of them XOR2
or XNOR2, stands by the requantizer's `block_scale_q` register.
