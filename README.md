# Joint carrier phase recovery (jcpr)

This block recovers the carrier phase of a 100G digital-subcarrier coherent
receiver: 16 subcarriers in two polarizations, one DP-16QAM symbol each per
cycle (512 bits), at 1.0625 GHz in ASAP7. A joint blind phase search over all
subcarriers, aligned for dispersion walk-off, gives one common phase; a
refinement per subcarrier tracks its own small offset, turns back and flags a
subcarrier that slipped by a quarter turn, and derotates all 32 symbols. The
top level `jcpr` holds four hardened copies of the partition `jcpr_part`, 26
SRAM macros in all.

![Placed partition](runs/pictures/jcpr_part.place.png)

The design is **not signed off**. It is placed at both levels; clock trees,
routing and the sign-off run come next. `signoff/pending` lists every open
item with its figure.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 941 ps | see `runs/runs.rst` | |
| Throughput | 32 symbols per cycle | see `runs/runs.rst` | |

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, function sign-off (lock, design, bench, mutants) of both levels, the partition through placement with its floorplan and equivalence checks, and the early sign-off of both levels |
| `make bench` | every testbench run in the simulator |
| `make -f flow/flow.mk place-part place-top` | both levels through placement |

`build/` holds every result and can be a link to a cache folder. The flow
needs the installed ASAP7 platform (`$FLOW_HOME`), OpenROAD, Verilator and the
`signoff` command; the synthesis, layout, simulation and equivalence tools are
described in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the function to the register, clocks, pipeline.
- `doc/interface.rst`: ports, registers, the APB crossing, resets.
- `doc/floorplan.rst`: floorplan, clocking, power and budgets.
- `doc/design_review.rst`: the plan's review and what covers each finding.
- `runs/runs.rst`: every run that decided something.
