# Zonda-HIX

Zonda-HIX is the hash index engine of a key-value SSD controller. Keys of 1 to 255 bytes arrive on a
128-bit stream, are hashed by a 64-bit multiply-rotate hash to two candidate buckets and a 16-bit
fingerprint, and are looked up, inserted or deleted in a cuckoo table of 4 banks x 512 buckets x 8
slots. A fingerprint match is confirmed by reading the stored key back from the flash back-end. A
64-entry scoreboard orders operations that share a bucket, a kick chain of up to 16 displacements
makes room for inserts, and an 8-entry stash holds what a chain cannot place. The design is built in
ASAP7 at 1.11 GHz as one top level, `hix_top`, and one hardened bank partition, `hix_bank`, placed
four times, with 38 SRAM macros, March C- BIST on every macro and full scan.

![hix_top, routed](runs/img/hix_top_small.png)

The specification is in `doc/` (start with `doc/specification.rst` and `doc/interface.rst`).

**Status: not signed off.** Both levels are routed to GDS with no router DRC marker, but the top
misses setup on 32 port paths and the whole sign-off run has not been made yet. The open items are
listed below and in `signoff/pending`.

## Targets and results

Figures come from the run named beside them (records in `runs/`), at the RTL of this checkout unless
the record says otherwise. Timing is at SS, 0.63 V, 100 C with 5% OCV and 30 ps setup uncertainty.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 0.900 ns | bank +5.2 ps routed; top -63.6 ps routed (32 port paths) | `runs/bank_r1_route.rst`, `runs/top_r1_route.rst` |
| Hold, both corners | >= 0 | bank -1.1 ps (one scan input); top +4.8 ps | same runs |
| Clock insertion, top pin to any flop or macro | <= 640 ps | 484 ps at most | `checks/` flat session on the routed levels |
| Skew across the hierarchy | <= 120 ps | 64 ps (late arrivals); 118 to 126 ps with early and late derates mixed | `checks/`, `runs/top_r1_route.rst` |
| SLVT share | <= 32% | 0% (RVT and LVT only) | `checks/` |
| Static IR drop | 1.5% top, 1.0% partition | not signed off; the flow's own estimate with default activity reads 6.1% and 4.1% | `runs/top_r1_route.rst` |
| Partition utilization at start | 62% | 61.8% cells and macros over the core | `runs/bank_p3_outline.rst` |
| Plain channels between partitions | <= 12 um | 10.78 um | `checks/`, floorplan check in CI |
| Scan chains | 16 per partition, 8 at the top, within 10% | 16 x 185 to 186; 8 x 2,576 to 2,577 | floorplan and scan check |
| Functional SRAM setup slack | >= 90 ps | +350.9 ps | `checks/` |
| Test muxes on SRAM inputs | <= 1, none on read data | 1, none | `checks/` |
| BIST of all 38 macros | <= 30,000 cycles | 2,568 cycles | bench run `bist` |
| Probe latency, uncontended | 8 cycles | 8, asserted in every bench run | RTL assertion |
| Admit check | 1 cycle | 1, asserted in every bench run | RTL assertion |
| Sustained lookups, keys of at most 16 bytes | >= 950 per 1,000 cycles | 921 to 929 (missed) | bench run `workload` |
| Placed cells, all levels | about 275,000 (estimate) | 174,525 (4 x 14,897 + 114,937) | `checks/` cell count |

## Building and testing

The project needs the machine's installed tools: OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Verilator, Yosys, KLayout, the synthesis, place-and-route, simulation and equivalence
tools described in `tools/README.rst`, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The CI run (`scripts/ci.py`): model tests, bench and mutants through sign-off, synthesis and equivalence of both levels, placement of both levels, the floorplan and scan check, and early sign-off |
| `make synth` | Synthesis of both levels |
| `make layout-bank`, `make layout-top` | Floorplan and placement, with a report and a picture |
| `make final-bank`, `make final-top` | The whole layout to GDS |
| `make own-checks` | The project's own target checks (`checks/README.rst`) |
| `make model` | The Murphi ordering models (outside CI) |
| `tools/sim_bench.sh` | All twelve bench runs in Verilator and in the simulator |

`build/` holds everything that is built; it starts empty in a clean checkout.

## What was run and what was not

- The bench passes all twelve runs in Verilator and in the simulator. Mutants and coverage are
  reported by the CI's sign-off run; the figures are in `runs/README.rst`.
- Equivalence: the synthesized bank and its placed netlist, and the synthesized top unit by unit, are
  proved equal to the RTL. The laid-out top is flat, and its proof as a whole ended without an
  answer, so it is open.
- Layout: both levels routed to GDS. The whole `signoff` run, including DRC, LVS, power and IR drop,
  has not been made on either level yet.
- The four-state reset check (`tools/reset_xcheck.sh`) finds no unknown control output after reset.
- No scan shift simulation through the stitched chains has been run yet.
