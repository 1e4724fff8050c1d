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

The specification is in `doc/` (start with `doc/specification.rst` and `doc/interface.rst`), the
integrator's page is `doc/integration.rst`, and the run records are in `runs/`.

**Release 1.0.** Both levels are signed off: `make signoff` from a clean checkout gave SIGNOFF
PASS for `hix_bank` and for `hix_top` with `--record` (commit fcc5508), and `make signoff` with
`--release` from a clean checkout of the release commit 9c82aa2 gave SIGNOFF PASS at both levels
again, on the same layouts (`runs/signoff_r3_release.rst`). Every own check passes on them,
nothing stands in `signoff/pending`, and CI passes on the release commit.

## Targets and results

Figures come from sign-off 3 (`runs/signoff_r3_release.rst`): `make signoff` from a clean checkout
of commit fcc5508 with `--record`, on bank route 2 and top route 4, and the release run at commit
9c82aa2, whose layouts are the same. The commits between them change the bench, documents,
records and CI's package step, and those after 9c82aa2 change only documents and records. Timing is at SS,
0.63 V, 100 C with 5% OCV and 30 ps setup uncertainty, hold at the worst corner.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 0.900 ns | bank +34.2 ps, top +16.3 ps (sign-off, every mode and corner); flat +16.3 ps | sign-off `slack`, `make check-flat-timing` |
| Hold, every corner | >= 0 | bank +11.1 ps, top +8.2 ps (sign-off, FF); flat +8.2 ps | same |
| Clock insertion, top pin to any flop or macro | <= 640 ps | 464.4 ps (flat, func SS) | `make check-clock-latency` |
| Skew across the hierarchy | <= 120 ps | 48.4 ps (flat, func SS) | same |
| SLVT share | <= 32% | 0% at each level (RVT and LVT only) | `make check-slvt-share` |
| Static IR drop | 1.5% top, 1.0% partition, 2.5% both | top 1.12% VDD, 0.97% VSS; bank 0.69% VDD, 0.68% VSS; sum of the worst points at most 1.81% VDD, 1.65% VSS | sign-off `ir`, `runs/top_r3_partition_supply.rst` |
| Power, workload at SS | none | 322.7 mW for the block, 60.6 mW of it in each partition (macro power assumed) | sign-off `power` |
| Die area | 22,200 um2 bank, 125,700 um2 top | 22,120 um2, 125,561 um2 | sign-off `goals` |
| Partition utilization at start | 62% | 62.8% | `make check-partition-floorplan` |
| Plain channels between partitions | <= 12 um | 10.78 um | same |
| Scan chains | 16 per partition, 8 at the top, within 10% | 16 x 185 to 186; 8 x 2,779 to 2,780; all 72 shift their pattern with the clock trees offset both ways | `make check-scan-chains`, `make check-scan-shift` |
| Functional SRAM setup slack | >= 90 ps | 351.6 ps | `make check-sram-slack` |
| Test muxes on SRAM inputs | <= 1, none on read data | 1, none | `make check-sram-collars` |
| BIST of all 38 macros | <= 30,000 cycles | 2,568 cycles | bench run `bist` |
| Probe latency, uncontended | 8 cycles | 8, asserted in every bench run | RTL assertion |
| Admit check | 1 cycle | 1, asserted in every bench run | RTL assertion |
| Sustained lookups, keys of at most 16 bytes | >= 950 per 1,000 cycles | 990 in sign-off's bench; 989 to 993 over four seeds | bench run `workload`, `scripts/profile_workload.sh` |
| Coverage | 90% of lines and branches | top 98.6% and 97.8%, bank 99.2% and 98.0% | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | top 96.7% and 95%, bank 100% and 95% | sign-off `mutants` |
| Placed cells, all levels | about 275,000 (estimate) | 178,999 (4 x 15,264 + 117,943) | `make check-cell-count` |

## Release notes

Release 1.0 holds the RTL, bench, constraints, layout flow and sign-off configuration of both
levels, and `make handoff` builds the integrator's views from the signed-off layouts (GDS with the
partitions merged, LEF and Liberty of both levels, routed netlists, SPEF of each corner, SDC of
each mode, pin order, scan description, BIST procedure and a manifest; `doc/integration.rst`).
The files of the release's hand-off are listed in `runs/handoff_r2_release.rst`. Since the last
records it adds:

- the top's supply grid shaped around where each partition's current enters it (top route 3):
  static drop 1.92% and 1.97% down to 1.12% and 0.97%,
- the throughput change (specification, section Throughput; top route 4): sustained lookups
  926 to 990 per 1,000 cycles, reviewed by a reviewer who had no part in it, with its
  finding T1 (a picker that always granted its lowest requester) fixed and asserted,
- ECC tests in every bank with exact counters, single-bit errors at every code bit and double-bit
  errors at every syndrome of weight 2 and 4 in every slot decoder, a March C- check at the pins
  of every 256x128 SRAM model, a scan shift check that fails on a bypassed lockup latch, and port buffers
  held through placement repair.

Open items, none of which fails a target (specification, section Known misses):

- Three mutants that sign-off draws cannot be seen at the ports or macro pins (a bank's
  `c4_valid` kept out of the reset for one cycle, a lane picker that moves on a stall, and an
  entry's parked flag on a bank response, which is equivalent), so they stay survivors.
- The ECC errors of the new `ecc` test sit on the read path of the macro models, so the
  write-back of a corrected word is tested only with the stored errors of the `ahb` run.
- The scan shift check runs without cell delays and offsets the clock trees by a fixed 292 ps
  measured on top route 3.
- Sign-off's DRC ran on a sample of windows (266 of the top's 1,326, 46 of the bank's 228), and
  its RTL equivalence of the top rests on 20,000 random cycles for 10 of 68,085 compare points (in
  the kick unit).
- The peak current, the current in BIST and the clock insertion at TT are not measured, and the
  power figures rest on assumed macro power.
- The top has 2.5 times its estimated cells (specification, section Cell counts).

## Building and testing

The project needs the machine's installed tools: OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Verilator, Yosys, KLayout, the synthesis, place-and-route, simulation and equivalence
tools described in `tools/README.rst`, and the `signoff` command, which is the project's sign-off.
`make model` needs rumur (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make test` | The CI run (`scripts/ci.py`, about 20 minutes): model tests; bench, coverage and mutants of both levels through sign-off; synthesis, layout to GDS and the layout gate of both levels; equivalence of each synthesized and routed netlist; the floorplan and scan check; early sign-off |
| `make signoff` | Both levels from the RTL to GDS, then the sign-off command on the bank and on the top, then every own check; `SIGNOFF_FLAGS=--record` or `--release` is passed to both runs |
| `make handoff` | The hand-off views of both levels in `build/handoff/`, from the layouts and sign-off runs in `build/`, with a manifest (`doc/integration.rst`) |
| `make synth` | Synthesis of both levels |
| `make layout-bank`, `make layout-top` | Floorplan and placement, with a report and a picture |
| `make final-bank`, `make final-top` | The whole layout to GDS |
| `make gate-bank`, `make gate-top` | The layout gate of a routed level (`flow/README.rst`) |
| `make own-checks` | The project's own target checks (`checks/README.rst`) |
| `make model` | The Murphi ordering models (outside CI) |
| `tools/sim_bench.sh` | All twelve bench runs in Verilator and in the simulator |
| `scripts/profile_workload.sh` | The workload run with the id lifetime profile, RTL only |

`build/` holds everything that is built; it starts empty in a clean checkout. Synthesis and layout
run at four threads whatever `THREADS` says, so every build gives the same layout.

## What was run and what was not

- Sign-off ran whole on both levels from clean checkouts in sign-off 2 and 3
  (`runs/signoff_r2_whole.rst`, `runs/signoff_r3_release.rst`). The last runs are the record run
  at fcc5508, which passed at both levels, and the release run at 9c82aa2. A release run at
  ae0aa30 failed the bank's `design` check on fourteen bench runs (at most twelve), which
  9c82aa2 fixes. The checkouts sat where the project's locked limits are found, so `lock` ran.
- The bench passes all twelve runs in Verilator and in the simulator, with double-bit errors in
  every bank and in each word of a word group and single-bit errors in every bank, checked on the
  result port and in the ECC counters over AHB, and with every code bit and every even syndrome of
  weight 2 and 4 in every slot decoder. Each new check was seen to fail on a hand-made copy of the
  RTL with the fault it looks for (`tb/README.rst`).
- Equivalence: the synthesized and routed bank are proved equal to the RTL. The synthesized top is
  proved unit by unit, and the routed top, which is flat, is proved equal to the synthesized one
  (CI). Sign-off's own comparison of the routed top with the RTL passes, with the 10 compare
  points above left to random simulation.
- The own checks at route 4, after the record run: slvt-share, partition-floorplan, scan-chains,
  sram-collars, cell-count, scan-shift and the reset simulation pass, and the flat timing of both
  levels (worst setup +16.3 ps at SS, hold +8.2 ps at FF), clock latency and skew, clock slew and
  SRAM slack pass on the sign-off parasitics of route 4.
- The Murphi ordering models pass (`make model`, run on commit 9c82aa2), and their four variants
  fail as they must (`make model-variants`).
- CI (`make test`) passed all 19 steps on the release commit from a clean checkout with `HOME`
  unset, in 17 minutes.
- `make handoff` built all 31 hand-off files and the manifest in the release run's checkout
  (`runs/handoff_r2_release.rst`). No chip-level tool has read them.
