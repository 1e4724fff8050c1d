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

**Status: the bank is signed off (SIGNOFF PASS); the top is not.** Both levels are routed to GDS
with no router DRC marker and meet setup and hold in every mode and corner. The top misses two
targets, both listed in `signoff/pending`: its static drop is 1.92% on VDD and 1.97% on VSS against
1.5%, worst where each partition's power enters the top's grid, and the sustained workload gives
926 lookups per 1,000 cycles against 950. The RTL is frozen (see `runs/README.rst`).

## Targets and results

Figures come from the run named beside them (records in `runs/`), at the RTL of this checkout.
Layout figures are from route 2 of each level, built by `make signoff` from commit d41eba8 and
unchanged since in RTL, constraints and flow. Timing is at SS, 0.63 V, 100 C with 5% OCV and 30 ps
setup uncertainty, hold at FF.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 0.900 ns | bank +34.2 ps, top +34.5 ps (sign-off, every mode); flat +34.5 ps | `runs/signoff_r1_whole.rst` |
| Hold, every corner | >= 0 | bank +11.1 ps, top +8.3 ps; flat +7.3 ps | same |
| Clock insertion, top pin to any flop or macro | <= 640 ps | 478.6 ps (flat, func SS) | `make check-clock-latency`, same record |
| Skew across the hierarchy | <= 120 ps | 59.4 ps (flat, func SS) | same |
| SLVT share | <= 32% | 0% at each level (RVT and LVT only) | `make check-slvt-share` |
| Static IR drop | 1.5% top, 1.0% partition | top 1.92% VDD, 1.97% VSS (missed; at most 1.23% away from the partitions), bank 0.69% (sign-off, workload power) | `runs/signoff_r1_whole.rst` |
| Partition utilization at start | 62% | 62.8% | `make check-partition-floorplan` |
| Plain channels between partitions | <= 12 um | 10.78 um | same |
| Scan chains | 16 per partition, 8 at the top, within 10% | 16 x 185 to 186; 8 x 2,583 to 2,584; all 72 shift their pattern | `make check-scan-chains`, `make check-scan-shift` |
| Functional SRAM setup slack | >= 90 ps | 272.7 ps | `make check-sram-slack` |
| Test muxes on SRAM inputs | <= 1, none on read data | 1, none | `make check-sram-collars` |
| BIST of all 38 macros | <= 30,000 cycles | 2,568 cycles | bench run `bist` |
| Probe latency, uncontended | 8 cycles | 8, asserted in every bench run | RTL assertion |
| Admit check | 1 cycle | 1, asserted in every bench run | RTL assertion |
| Sustained lookups, keys of at most 16 bytes | >= 950 per 1,000 cycles | 921 to 929 (missed; 926 in sign-off) | bench run `workload` |
| Coverage | 90% of lines and branches | top 98.8% and 97.6%, bank 99.2% and 98.0% | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | top 93.3% and 95%, bank 90% and 95% | sign-off `mutants` |
| Placed cells, all levels | about 275,000 (estimate) | 176,976 (4 x 15,264 + 115,920) | `make check-cell-count` |

## Building and testing

The project needs the machine's installed tools: OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Verilator, Yosys, KLayout, the synthesis, place-and-route, simulation and equivalence
tools described in `tools/README.rst`, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The CI run (`scripts/ci.py`, about 20 minutes): model tests; bench, coverage and mutants of both levels through sign-off; synthesis, layout to GDS and the layout gate of both levels; equivalence of each synthesized and routed netlist; the floorplan and scan check; early sign-off |
| `make signoff` | Both levels from the RTL to GDS, then the sign-off command on the bank and on the top, then every own check |
| `make handoff` | GDS, netlist, parasitics of each corner, constraints of each mode, pin order, and the bank's LEF and Liberty views, in `build/handoff/` |
| `make synth` | Synthesis of both levels |
| `make layout-bank`, `make layout-top` | Floorplan and placement, with a report and a picture |
| `make final-bank`, `make final-top` | The whole layout to GDS |
| `make gate-bank`, `make gate-top` | The layout gate of a routed level (`flow/README.rst`) |
| `make own-checks` | The project's own target checks (`checks/README.rst`) |
| `make model` | The Murphi ordering models (outside CI) |
| `tools/sim_bench.sh` | All twelve bench runs in Verilator and in the simulator |

`build/` holds everything that is built; it starts empty in a clean checkout. Synthesis and layout
run at four threads whatever `THREADS` says, so every build gives the same layout.

## What was run and what was not

- Sign-off ran whole on both levels in `func`, `bist` and `shift` (`runs/signoff_r1_whole.rst`).
  The bank passes. The top's run with `--record` fails `ir` (1.92% and 1.97%) and stays open on
  the workload goal; every other check passes. An earlier top run read 1.23% because the bank's
  folder was being rewritten and the partitions' power was left out, so that figure does not hold.
- The bench passes all twelve runs in Verilator and in the simulator, including an UNCORRECTABLE
  result planted at one place in bank 1. Other places of a double-bit error are not tested.
- Equivalence: the synthesized and routed bank are proved equal to the RTL. The synthesized top is
  proved unit by unit, and the routed top, which is flat, is proved equal to the synthesized one.
- The own checks all pass, including the flat timing of both levels in every mode at SS and FF,
  the shift of all 72 scan chains in four-state simulation of the final netlists, and the
  four-state reset simulation of the RTL. The scan shift is zero-delay, so the lockup latch and
  hold along the chains rest on shift-mode timing alone.
- The workload goal of 950 lookups per 1,000 cycles is missed: the 64 ids run out at a mean result
  latency of 65 to 66 cycles. No RTL change for it was made before the freeze.
