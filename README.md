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

**Release 1.1** is release 1.0 with one functional change to the top, made by an ECO on the
routed 1.0 database: ECC_CORRECTED, ECC_UNCORRECTABLE and FLASH_DROPPED clear when they are read,
and ID reads 0x48495802 (`doc/interface.rst`, section AHB registers). The RTL and bench of 1.0 stay
as they are; the change is `eco/eco1/` (an RTL patch, a bench patch, the list of changed registers
and the ECO script), and `make` applies it to a copy under `build/`. The bank is not touched.
Both levels are signed off for 1.1: `make signoff` from a clean checkout gave SIGNOFF PASS for
`hix_bank` and the ECO top `hix_top_eco1` with `--record` (commit a68ffd2) and again with
`--release` (commit cdf3dff), on identical layouts (`runs/signoff_r4_eco.rst`). Every own check,
equivalence proof and unit bench passes on the ECO top, nothing stands in `signoff/pending`, and
CI passes. Release 1.0 stays buildable: the rebuilt 1.0 top matches the release's routed netlist
and DEF by checksum, and `make signoff-1.0` keeps its sign-off runnable (last run in sign-off 3,
`runs/signoff_r3_release.rst`).

## Targets and results

Figures come from sign-off 4 (`runs/signoff_r4_eco.rst`): `make signoff` from a clean checkout of
commit a68ffd2 with `--record`, on bank route 2 and the ECO of top route 4, and its own checks on
the ECO top. Timing is at SS, 0.63 V, 100 C with 5% OCV and 30 ps setup uncertainty, hold at the
worst corner. The bank's figures are those of release 1.0, whose layout the run rebuilt unchanged.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 0.900 ns | bank +34.2 ps, ECO top +16.3 ps (sign-off, every mode and corner); flat +16.3 ps | sign-off `slack`, `make check-flat-timing` |
| Hold, every corner | >= 0 | bank +11.1 ps, ECO top +8.2 ps (sign-off, FF); flat +8.2 ps | same |
| Clock insertion, top pin to any flop or macro | <= 640 ps | 464.4 ps (flat, func SS) | `make check-clock-latency` |
| Skew across the hierarchy | <= 120 ps | 48.4 ps (flat, func SS) | same |
| SLVT share | <= 32% | 0% at each level (RVT and LVT only) | `make check-slvt-share` |
| Static IR drop | 1.5% top, 1.0% partition, 2.5% both | top 1.12% VDD, 0.97% VSS; bank 0.69% VDD, 0.68% VSS | sign-off `ir` |
| Power, workload at SS | none | 322.8 mW for the block, 60.6 mW of it in each partition (macro power assumed) | sign-off `power` |
| Die area | 22,200 um2 bank, 125,700 um2 top | 22,120 um2, 125,561 um2 | sign-off `goals` |
| Partition utilization at start | 62% | 62.8% | `make check-partition-floorplan` |
| Plain channels between partitions | <= 12 um | 10.78 um | same |
| Scan chains | 16 per partition, 8 at the top, within 10% | 16 x 185 to 186; 8 x 2,779 to 2,780; all 72 shift their pattern with the clock trees offset both ways | `make check-scan-chains`, `make check-scan-shift` |
| Functional SRAM setup slack | >= 90 ps | 351.6 ps | `make check-sram-slack` |
| Test muxes on SRAM inputs | <= 1, none on read data | 1, none | `make check-sram-collars` |
| BIST of all 38 macros | <= 30,000 cycles | 2,568 cycles | bench run `bist` |
| Probe latency, uncontended | 8 cycles | 8, asserted in every bench run | RTL assertion |
| Admit check | 1 cycle | 1, asserted in every bench run | RTL assertion |
| Sustained lookups, keys of at most 16 bytes | >= 950 per 1,000 cycles | 990 in sign-off's bench | bench run `workload` |
| Coverage | 90% of lines and branches | ECO top 98.6% and 97.8%, bank 99.2% and 98.0% | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | ECO top 96.7% and 95%, bank 100% and 95% | sign-off `mutants` |
| Placed cells, all levels | about 275,000 (estimate) | 179,133 (4 x 15,264 + 118,077) | `make check-cell-count` |
| ECO: cells added, removed, resized, moved | 455, 449, 135, 135 (bounds from the cones) | 438, 304, 7, 2 | sign-off `frozen` and `goals` |
| ECO: nets rerouted | 1,136 | 1,117 | same |
| ECO: frozen ports, pins, pin order, outline, placement, clock tree | no change | no change but the listed removed and moved cells | sign-off `frozen` |
| ECO: equivalence | proved | ECO netlist = patched synthesis = patched RTL; unchanged logic = 1.0 | `make equiv-eco`, sign-off `equiv` and `rtl` |

## Release notes

Release 1.1 adds, on top of release 1.0 (`runs/signoff_r3_release.rst`):

- the counter ECO (`eco/eco1/README.rst`, `runs/top_e1_counter_eco.rst`): 438 cells added, 304
  removed, 7 resized and 2 of them moved, 1,117 nets rerouted, within bounds derived from the
  synthesized cones; the 1.0 routed top is rebuilt and checked against the release's checksums
  before the ECO starts,
- the ECO top's constraints, `constraints/hix_top_eco1.sdc`: 1.0's and one shift-mode hold
  exception for the new crossing from the register index into the counters, as 1.0 has for the
  read word,
- equivalence of the ECO netlist with the patched RTL and synthesis, and of everything else with
  1.0 (`make equiv-eco`),
- the bench patch (`counter_sums`, `counter_sampling`, sums in every counter check) and two unit
  benches of the AHB block (`make eco-unit`), and design review finding E1 (a read offered during
  `hresetn` could clear another counter), fixed in the patch,
- port budgets and a read-back of the hand-off views in a chip-level floorplan
  (`make handoff-readback`, `doc/handoff.rst`).

Open items (specification, section Known misses):

- Three mutants that sign-off draws cannot be seen at the ports or macro pins (a bank's
  `c4_valid` kept out of the reset for one cycle, a lane picker that moves on a stall, and an
  entry's parked flag on a bank response, which is equivalent), so they stay survivors.
- The engine takes a flash beat for an id whose request still waits in a queue as that request's
  response, where the interface says it is dropped and counted (found by the 1.1 bench; 1.0
  behaves the same). A back-end that keeps to the protocol never sends such a beat.
- The interface gives the counters' sampling cycle only roughly, so the top-level bench accepts
  either outcome of a read cut short by `hresetn`; the AHB-block unit bench checks those reads
  against the actual sample. Saturation is tested in the unit bench only, and the counter's
  saturation branch is the one ECO line that sign-off's coverage does not reach.
- The hand-off's timing models differ from flat timing at some ports by up to about 23 ps,
  optimistic at the outputs and in input hold (`flow/handoff_misses.txt`); the chip must keep that
  margin. No chip-level tool other than the project's read-back has read the views.
- The ECO top's counter logic is deeper than 1.0's, and meets setup by +10.2 ps in the flow's
  extraction after a repair round on the routed wires. The ECO rerouted 1,117 nets against a
  bound of 1,136.
- The ECC errors of the `ecc` test sit on the read path of the macro models, so the write-back of
  a corrected word is tested only with the stored errors of the `ahb` run.
- The scan shift check runs without cell delays and offsets the clock trees by a fixed 292 ps
  measured on top route 3.
- Sign-off's DRC checks a sample of windows: the record run and two more draws (`--seed 2` and `3`) checked 798 windows in all, 36.1% of the die and 97.9% of the area that the ECO changed. The RTL equivalence of the top rests on
  20,000 random cycles for 10 of 68,085 compare points (in the kick unit).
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
| `make test` | The CI run (`scripts/ci.py`, 15 to 30 minutes): model tests; bench, coverage and mutants of both 1.0 levels through sign-off; synthesis, layout to GDS and the layout gate of both levels; equivalence of each synthesized and routed netlist; the floorplan and scan check; early sign-off; the ECO on the routed top with its equivalence, unit benches, and sign-off's lock, design and bench checks on the ECO configuration |
| `make signoff` | Release 1.1: both levels from the RTL to GDS, the ECO on the routed top, then the sign-off command on the bank and on the ECO top, every own check on the ECO top, the ECO's equivalence and unit benches; `SIGNOFF_FLAGS=--record` or `--release` is passed to both runs |
| `make signoff-1.0` | The same for release 1.0's top, without the ECO |
| `make eco-top` | The ECO stage: patched copy, synthesis, cones, the ECO on the routed 1.0 top, final report and GDS (`eco/eco1/README.rst`) |
| `make equiv-eco`, `make eco-unit` | The ECO's three equivalence proofs; the unit benches of the AHB block |
| `make handoff` | The hand-off views of the bank and the ECO top in `build/handoff/`, from the layouts and sign-off runs in `build/`, with a manifest (`doc/integration.rst`); `HANDOFF_TOP=hix_top` packs 1.0's top |
| `make handoff-readback` | The hand-off's LEF and Liberty read back in an empty chip floorplan and compared with flat timing and the pin order (`doc/handoff.rst`) |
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

- Release 1.1 was signed off in sign-off 4 (`runs/signoff_r4_eco.rst`): the record run at
  a68ffd2 passed the bank and the ECO top, and every own check, equivalence proof and unit bench
  of the ECO top passed after it. The release run at cdf3dff passed both levels again (bank 29 checks, ECO top 31, `record` among them) on the same layouts, and every own check after it. The checkouts sat where the project's locked limits
  are found, so `lock` ran, and it confirmed that `rtl/` and the bench's sources are those of 1.0.
- The 1.0 top rebuilt in both runs equals the release's routed netlist and DEF by checksum, before
  the ECO starts from it. Its own sign-off (`make signoff-1.0`) was not run again in this release;
  its last runs are those of sign-off 3 (`runs/signoff_r3_release.rst`), and CI still runs the 1.0
  bench, coverage and mutants through sign-off on every commit.
- The ECO bench passes all twelve runs through sign-off (Verilator) and in the simulator, and each
  new check was seen to fail on a hand-made copy of the patched RTL (`eco/eco1/README.rst`). The
  unit benches pass 276 runs; the review's `redirect` test fails at all 25 phases without the
  fix of finding E1.
- Equivalence: the patched synthesis is proved against the patched RTL unit by unit, the ECO's
  routed netlist against the patched synthesis, and the ECO netlist against 1.0's with the changed
  pins cut (`make equiv-eco`, also in CI); the last fails as it must when one changed pin is left
  uncut. Sign-off's own comparison of the ECO top with the patched RTL passes, with the 10 compare
  points above left to random simulation.
- `make handoff` built the 1.1 views (32 files and the manifest), and `make handoff-readback` read
  them back in a session of its own (`runs/handoff_r3_eco.rst`): every pin agrees, and the port
  timing differences are listed.
- CI (`make test`) passed all 25 steps from a clean checkout with `HOME` unset on commit 9d191b5
  (27 minutes, beside the record run) and again on 107aaa6 (14 minutes); the commits after it
  change only documents.
- The Murphi ordering models were not run again; the engine's ordering logic is unchanged since
  their last run on 9c82aa2.
