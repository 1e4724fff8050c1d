# Zonda-HIX

Zonda-HIX is the hash index engine of a key-value SSD controller. Keys of 1 to 255 bytes arrive on a
128-bit stream, are hashed by a 64-bit multiply-rotate hash to two candidate buckets and a 16-bit
fingerprint, and are looked up, inserted or deleted in a cuckoo table of 4 banks x 512 buckets x 8
slots. A fingerprint match is confirmed by reading the stored key back from the flash back-end. A
64-entry scoreboard orders operations that share a bucket, a kick chain of up to 16 displacements
makes room for inserts, and an 8-entry stash holds what a chain cannot place. The design is built in
ASAP7 at 1.11 GHz as one top level, `hix_top`, and one hardened bank partition, `hix_bank`, placed
four times, with 38 SRAM macros, March C- BIST on every macro and full scan. Release 1.3 adds a
1.25 GHz speed grade with the same function, pins and outline.

![hix_top, routed](runs/img/hix_top_small.png)

The specification is in `doc/` (start with `doc/specification.rst` and `doc/interface.rst`), the
integrator's page is `doc/integration.rst`, and the run records are in `runs/`.

**Release 1.3** adds a 1.25 GHz speed grade of release 1.2 beside the 1.11 GHz part. The grade has
release 1.2's function (its patched RTL, ID 0x48495803) and the same ports, pins, pin order and
outline at both levels, so a chip can take either grade without a change to its floorplan. It is a
fresh layout of both levels at a core period of 0.800 ns, with 1.2's floorplan, pin, macro and
grid scripts and a block of settings of its own in each level's flow configuration
(`make GRADE=1g25 BUILD=build/1g25 ...`; specification, section Speed grade, for its budgets).
SLVT goes only where setup asks for it, by a swap driven by slack: 133 of the top's 126,462 cells
(0.1%) and one of the bank's. The flash and key port registers stand in the channel mouths next to
their pins, the bank's M5 straps are twice as dense, and a route ECO on the extracted wires trims
surplus hold buffers and mends the last misses (`runs/grade_*.rst`). No RTL change was needed.
The 1.11 GHz part is release 1.2, built by the same flow; its constraints now take the period
from the grade's files or 900 ps, with every budget as before.

From clean checkouts of 75cd210, `make signoff` with `--release` gave SIGNOFF PASS on all four
levels of release 1.3, every recorded figure met: the 1.11 GHz bank (29 checks) and ECO 2 top (31)
and the grade's bank (30) and top (31), with every own check, every proof and the BIST-mode power
and drop of both parts passing in the same run, and the grade's record run (`--record`) passed both
grade levels (29 and 30 checks) and left `runs/signoff.csv` as it was. The release run rebuilt the
1.0, 1.1 and 1.2 tops to their releases' checksums and the grade's levels to the record run's
layouts, and the hand-off of each part was
packed from it and read back with no optimistic port (`runs/signoff_r7_release.rst`). CI passes.

**Release 1.2** is release 1.1 with a second functional change to the top, made by a second ECO
on the routed 1.1 database: a flash response beat is the response of its id only once the id's
request has been transferred on `fl_req_*` (from the cycle after the transfer to the last beat),
and every other beat, also one for a match that still waits inside the engine, is dropped and
counted in FLASH_DROPPED, so a get of a stored key hits whatever stray beats arrive. ID reads
0x48495803 (`doc/interface.rst`, section Flash back-end). Release 1.1's change stays: the counters
clear on read. The RTL and bench of 1.0 stay as they are; the ECOs are `eco/eco1/` and `eco/eco2/`
(RTL patch, bench patch, changed registers, settings), which `make` applies in order to copies
under `build/` and lays out one after the other on the routed top (`eco/README.rst`). The bank is
not touched. `make signoff` from clean checkouts gave SIGNOFF PASS for `hix_bank` and the ECO 2
top `hix_top_eco2` with `--record` at c144d5e and with `--release` at 22c1371 and at d6b3239 (29
and 31 checks, every recorded figure met), with every own check passing on the ECO 2 top
(`runs/signoff_r5_eco2.rst`). Release 1.2 is d6b3239, whose bench has three more tests than the
earlier runs'. The hand-off of 1.2 was built from the record run and from both release runs and
read back with no port more than 1 ps optimistic (`runs/handoff_r4_eco2.rst`,
`runs/handoff_r5_release.rst`). CI passes.

Release 1.1 (counters that clear on read) and 1.0 stay buildable: the rebuilt 1.0 and 1.1 tops
match their releases' routed netlists and DEF by checksum before each ECO starts, and `make
signoff-1.1` and `make signoff-1.0` keep their sign-offs runnable (last run to the end in sign-off
5, `runs/signoff_r5_eco2.rst`, section Releases 1.0 and 1.1; see the open items for a later run).

## Targets and results

The 1.11 GHz part's figures come from sign-off 5 (`runs/signoff_r5_eco2.rst`): `make signoff` from a
clean checkout of commit c144d5e with `--record`, on bank route 2 and ECO 2 on the ECO 1 top of
route 4, and its own checks on the ECO 2 top; its BIST-mode power and drop come from
`runs/power_bist.rst`. The grade's figures come from sign-off 7 (`runs/signoff_r7_release.rst`):
`make signoff` with `--release` from a clean checkout of 75cd210, with its own checks, proofs and
BIST-mode runs on the same layouts; they equal sign-off 6's, whose layouts were the same by
checksum. The 1.11 GHz figures were met again in that run. Timing is at SS, 0.63 V, 100 C with 5% OCV and 30 ps setup uncertainty, hold at the
worst corner. ECO rows give the 1.11 GHz part's ECO 2, with ECO 1's figures of sign-off 4 in
brackets; the grade is a fresh layout and has no ECO.

| Target | Limit | 1.11 GHz part (release 1.2) | 1.25 GHz grade | Source |
|---|---|---|---|---|
| Core clock, setup | 0.900 ns (1.11 GHz), 0.800 ns (grade) | bank +34.2 ps, ECO 2 top +16.3 ps (sign-off, every mode and corner); flat +16.3 ps | bank +29.7 ps, top +3.8 ps (sign-off, every mode and corner); flat +8.2 ps | sign-off `slack`, `make check-flat-timing` |
| Hold, every corner | >= 0 | bank +11.1 ps, ECO 2 top +6.1 ps (sign-off, SS); flat +5.7 ps | bank +10.2 ps, top +4.8 ps (sign-off); flat +5.4 ps | same |
| Clock insertion, top pin to any flop or macro | <= 640 ps | 495.1 ps (flat, func SS, at a flop of ECO 2) | 473.9 ps (flat, func SS, at the clock pin of u_kbuf_mem0) | `make check-clock-latency` |
| Skew across the hierarchy | <= 120 ps | 76.9 ps (flat, func SS) | 54.7 ps (flat, func SS) | same |
| SLVT share | <= 32% | 0% at each level (RVT and LVT only) | bank 0.0% (1 of 16,203 cells), top 0.1% (133 of 126,462) | `make check-slvt-share` |
| Static IR drop | 1.5% top, 1.0% partition, 2.5% both | top 1.12% VDD, 0.97% VSS; bank 0.69% VDD, 0.68% VSS. BIST: top 1.12% VDD, 0.97% VSS; bank 0.91% VDD, 0.76% VSS | top 1.22% VDD, 1.04% VSS; bank 0.40% VDD, 0.36% VSS. BIST: top 1.22% VDD, 1.04% VSS; bank 0.60% VDD, 0.57% VSS | sign-off `ir` |
| Power, workload at SS | none | 323.0 mW for the block, 60.6 mW of it in each partition (macro power assumed); BIST 317.9 mW, 64.8 mW in each partition | 346.4 mW for the block, 63.9 mW of it in each partition; BIST 340.4 mW, 69.3 mW in each partition | sign-off `power` |
| Die area | 22,200 um2 bank, 125,700 um2 top | 22,120 um2, 125,561 um2 | 22,120 um2, 125,561 um2 | sign-off `goals` |
| Partition utilization at start | 62% | 62.8% | 63.0% | `make check-partition-floorplan` |
| Plain channels between partitions | <= 12 um | 10.78 um | 10.78 um | same |
| Scan chains | 16 per partition, 8 at the top, within 10% | 16 x 185 to 186; 8 x 2,779 to 2,786; all 72 shift their pattern with the clock trees offset both ways | 16 x 185 to 186; 8 x 2,780 to 2,781; all 72 shift their pattern with the clock trees offset both ways | `make check-scan-chains`, `make check-scan-shift` |
| Functional SRAM setup slack | >= 90 ps | 349.9 ps | 226.0 ps at 0.800 ns | `make check-sram-slack` |
| Test muxes on SRAM inputs | <= 1, none on read data | 1, none | 1, none | `make check-sram-collars` |
| BIST of all 38 macros | <= 30,000 cycles | 2,568 cycles | 2,568 cycles | bench run `bist` |
| Probe latency, uncontended | 8 cycles | 8, asserted in every bench run | 8, asserted in every bench run | RTL assertion |
| Admit check | 1 cycle | 1, asserted in every bench run | 1, asserted in every bench run | RTL assertion |
| Sustained lookups, keys of at most 16 bytes | >= 950 per 1,000 cycles | 988 in sign-off's bench | 991 in sign-off's bench | bench run `workload` |
| Coverage | 90% of lines and branches | ECO 2 top 98.6% and 97.8%, bank 99.2% and 98.0% | top 98.6% and 97.8%, bank 99.2% and 98.0% | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | ECO 2 top 96.7% and 95%, bank 100% and 95% | top 96.7% and 90%, bank 100% and 95% | sign-off `mutants` |
| Placed cells, all levels | about 275,000 (estimate) | 179,747 (4 x 15,264 + 118,691) | 191,274 (4 x 16,203 + 126,462) | `make check-cell-count` |
| ECO: cells added, removed, resized, moved | 2,589, 1,302, 372, 372 (bounds from the cones; ECO 1: 455, 449, 135, 135) | 1,727, 1,113, 41, 19 (ECO 1: 438, 304, 7, 2) | fresh layout, no ECO | sign-off `frozen` and `goals` |
| ECO: nets rerouted | 5,280 (ECO 1: 1,136) | 4,163 (ECO 1: 1,117) | fresh layout, no ECO | same |
| ECO: frozen ports, pins, pin order, outline, placement, clock tree | no change | no change but the listed removed and moved cells and ECO 2's eight new clock sinks | ports, pins, pin order and outline unchanged against release 1.2's routed levels (sign-off `frozen`) | sign-off `frozen` |
| ECO: equivalence | proved | each ECO netlist = its patched synthesis = its patched RTL; unchanged logic = the start's | bank synthesis and layout = RTL; top synthesis = release 1.2's patched RTL, unit by unit; routed top = that synthesis (`make equiv-grade`) | `make equiv-eco`, sign-off `equiv` and `rtl` |
| DRC on ECO 2's changed cells | 97% of their footprints in checked windows | 99.6% (record draw and seeds 2 to 4) | fresh layout, no ECO | sign-off `drc`, `eco/drc_windows.py` |

## Release notes

Release 1.3 adds, on top of release 1.2:

- the 1.25 GHz grade (`make GRADE=1g25 BUILD=build/1g25 ...`, `signoff/hix_bank_1g25.toml`,
  `signoff/hix_top_1g25.toml`), whose limits are release 1.2's at 0.800 ns and whose
  configurations freeze the ports, pins, pin order and outline of release 1.2's routed levels;
  constraints that derive every budget from the period (specification, section Speed grade),
- in the grade's flow: a slack-driven SLVT swap after each setup repair (`flow/scripts/vt_swap.tcl`),
  the port registers and their logic in the channel mouths for global placement
  (`port_regions.tcl`, `port_region_buffers.tcl`), the bank's M5 straps at 2.7 um and its repair
  keeping synthesis's logic, and a route ECO that reads the constraints again, trims surplus hold
  buffers, swaps SLVT and mends hold by thresholds (`route_eco.tcl`, `hold_trim.tcl`, `hold_vt.tcl`),
- `make paths-LEVEL HIX_STAGE=...`, the worst hundred setup paths of a stage by class,
- power and drop in BIST mode for both parts (`make power-bist`, `runs/power_bist.rst`),
- `make signoff` for both parts side by side, `make handoff` and `make handoff-readback` for both,
  and CI lanes for the grade's layout, checks and function,
- the SRAM collar check counting a read bit's load cells rather than pins.

Release 1.2 adds, on top of release 1.1 (`runs/signoff_r4_eco.rst`):

- the flash response ECO (`eco/eco2/README.rst`, `runs/top_e2_flash_eco.rst`): the front registers
  each transfer on the flash request port with its id, behind a clock gate of its own, and verify
  marks the id outstanding from that register. Seven flops and one clock gate are new; they join
  a top scan chain and the clock tree at the leaf of `fl_req_valid`. 1,727 cells added, 1,113
  removed, 41 resized and 19 of them moved, within bounds derived from the synthesized cones,
- ECO rules and scripts written once for a list of ECOs (`eco/eco.mk`, `eco/eco.tcl`,
  `eco/eco_registers.tcl`): ECO 1 rebuilds as released from the shared script, and ECO 2 starts
  from it after a checksum check; the stage now also adds registers, clock gates, scan stitching
  and clock hook-up,
- equivalence of the ECO 2 netlist with its patched RTL and synthesis, and of everything else
  with 1.1 (`make equiv-eco2`; `make equiv-eco` runs both ECOs' proofs),
- the 1.2 bench patch (`flash_waiting`, `flash_edges`, `flash_ready_low`, `flash_write_wait`,
  `flash_reset`, `flash_reset_fall`, strays in `counter_sums`), and an independent review of the
  change (design review, section Flash response ECO), whose three specification gaps are fixed in
  the interface; the bench then showed that `fl_rsp_ready` falls for two or three cycles under
  key-buffer pressure, not one as the specification said, and the interface now bounds it: high
  again at most 8 cycles after the last key beat is taken (finding F5),
- hand-off timing models that never read more slack at a port than flat timing of the block, in
  func and bist at SS and FF (`doc/handoff.rst`), with bist models added; the read-back now fails
  on any port over 1 ps optimistic, and lists no known timing miss,
- `scripts/exception_ends.py`, which breaks sign-off's excepted ends down by exception and mode.

Open items (specification, section Known misses):

- The grade's margins are small (setup +3.8 ps, hold +4.8 ps at sign-off, on the flash inputs;
  the flow's own extraction reads the worst setup path 1.5 ps short), and the tree's estimate of
  the channel-mouth branches is about 70 ps late, which the route ECO corrects after the fact. Its
  scan shift check keeps the 1.11 GHz part's 292 ps offset.
- Three mutants that sign-off draws cannot be seen at the ports or macro pins (a bank's
  `c4_valid` kept out of the reset for one cycle, a lane picker that moves on a stall, and an
  entry's parked flag on a bank response, which is equivalent), so they stay survivors.
- The 1.2 bench offers a held-over beat 0 at a low `fl_rsp_ready` only in a directed test, holds a
  request behind a key-buffer write only for keys with two beats on the busy macro, and offers
  beats in the two cycles after `rst_n` falls only with no other flash traffic. It prints the
  longest run of cycles with `fl_rsp_ready` low and does not check it.
- ECO 1's layout, and so release 1.2's, holds seven cells from the flow's dont-use list, because
  ECO 1 repaired without it; sign-off does not bar them.
- The transfer's valid flag is clocked about 56 ps after the mean port register, behind the ECO's
  own clock gate, and sign-off lists it as an offset register; the new flops also raise the
  top's flat clock skew (own check, below).
- The top-level bench does not model the counters' sampling cycle, so it accepts either outcome
  of a read cut short by `hresetn`; the AHB-block unit bench checks those reads against the
  actual sample. Saturation is tested in the unit bench only.
- The bench does not check the interface's cycle figures for the AHB reset windows, a core
  access's wait states, the first `key_ready` after a core reset or `fl_rsp_ready` after the last
  key beat; they were measured in directed RTL simulations outside
  the bench.
- The hand-off's TT models and shift mode are not read back, and the input models' early timing
  needs a chip timer that uses the pins' capacitance ranges. No chip-level tool other than the
  project's read-back has read the views.
- The ECC errors of the `ecc` test sit on the read path of the macro models, so the write-back of
  a corrected word is tested only with the stored errors of the `ahb` run.
- The scan shift check runs without cell delays and offsets the clock trees by a fixed 292 ps
  measured on top route 3.
- Sign-off's DRC checks a sample of windows: the record run's and three more draws cover 41.2% of
  the die and 99.6% of the footprints of the cells that ECO 2 changed, but only 39.5% of the box
  over which its rerouted wires spread. The RTL equivalence of the top rests on 20,000 random
  cycles for 10 compare points of the ECO 2 top and 9 of the grade's top (in the kick unit;
  sign-off 7).
- The peak current, the current in BIST and the clock insertion at TT are not measured, and the
  power figures rest on assumed macro power.
- The top has 2.5 times its estimated cells (specification, section Cell counts).
- `make signoff-1.1` and `make signoff-1.0` have not run to the end since release 1.2. Runs from
  clean checkouts of 635636c, side by side at four threads, rebuilt the 1.0 and ECO 1 tops equal
  to their releases by checksum and gave SIGNOFF PASS for the bank (29 checks) in both, but were
  stopped before their tops ended: 27 of `hix_top_eco1`'s checks and 20 of `hix_top`'s had passed
  and none had failed, with the DRC windows still running (about one window a minute at four
  jobs, 166 and 34 of 266 done), so neither top sign-off, nor the own checks and ECO 1's proofs
  after it, has a result. A top sign-off needs more than four hours at four jobs on this machine.

## Building and testing

The project needs the machine's installed tools: OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Verilator, Yosys, KLayout, the synthesis, place-and-route, simulation and equivalence
tools described in `tools/README.rst`, and the `signoff` command, which is the project's sign-off.
`make model` needs rumur (Debian package `rumur`).

| Command | What it does |
|---|---|
| `make test` | The CI run (`scripts/ci.py`, 25 minutes on 47c550e with four threads a step): model tests; bench, coverage and mutants of both 1.0 levels through sign-off; synthesis, layout to GDS and the layout gate of both levels; equivalence of each synthesized and routed netlist; the floorplan and scan check; early sign-off; ECO 1 and then ECO 2 on the routed top with the equivalence of each, the unit benches, and sign-off's lock, design and bench checks on the ECO 2 configuration (those of ECO 1's configuration left CI to keep its time); the grade's synthesis and layout of both levels through detailed routing, their floorplan and scan checks, early sign-off and proofs, and sign-off's lock, design and bench checks on both grade configurations |
| `make signoff` | Release 1.3: `make signoff-1.2` and `make signoff-1g25` side by side; fails if either fails. `SIGNOFF_FLAGS=--record` or `--release` is passed to every sign-off run |
| `make signoff-1.2` | The 1.11 GHz part: both levels from the RTL to GDS, ECO 1 and ECO 2 on the routed top, the sign-off command on the bank and on the ECO 2 top, every own check on the ECO 2 top, both ECOs' equivalence, the unit benches and the BIST-mode power and drop |
| `make signoff-1g25` | The 1.25 GHz grade in `build/1g25`: both levels from release 1.2's patched RTL to GDS, the sign-off command on both, every own check, the proofs of both levels and the BIST-mode power and drop. Its frozen checks start on the 1.11 GHz routed layouts, so run alone it needs `make layout-1.2` first; under `make signoff` it waits for them |
| `make layout-1.2` | The 1.11 GHz layouts only (bank, its views, the top and both ECOs), with their exit status written to `build/.layout-1.2.status` |
| `make power-bist` | Power and drop in BIST mode of the bank and then of the top (with `GRADE=1g25 BUILD=build/1g25` for the grade) |
| `make paths-hix_top HIX_STAGE=4_cts` | The worst hundred setup endpoints of a stage at SS, and their classes, in the level's reports folder |
| `make signoff-1.1`, `make signoff-1.0` | The same for release 1.1's top (ECO 1 only) and for release 1.0's top |
| `make eco-top`, `make eco-top-eco1` | The ECO stage for the chain up to ECO 2, or up to ECO 1: patched copy, synthesis, cones, the ECO on the routed start, final report and GDS (`eco/README.rst`) |
| `make equiv-eco`, `make equiv-eco2`, `make eco-unit` | Both ECOs' three equivalence proofs, or ECO 2's; the unit benches of the AHB block |
| `make handoff` | The hand-off views of both parts, each with a manifest (`doc/integration.rst`). The 1.11 GHz part, the bank and the ECO 2 top, lands in `build/handoff/` and is packed from the layouts in `build/` and the sign-off runs `build/signoff/hix_bank` and `build/signoff/hix_top_eco2`. The 1.25 GHz grade lands in `build/1g25/handoff/` and is packed from the layouts in `build/1g25/` and the sign-off runs `build/signoff/hix_bank_1g25` and `build/signoff/hix_top_1g25`. The target fails if either part fails, and `make handoff-1.2` or `make handoff-1g25` packs one part alone. `HANDOFF_TOP=hix_top_eco1` packs 1.1's top in place of ECO 2's, `hix_top` 1.0's |
| `make handoff-readback` | Each part's LEF and Liberty read back in an empty chip floorplan in func and bist at SS and FF, compared with flat timing and the pin order; fails where the chip reads over 1 ps more slack than flat timing (`doc/handoff.rst`). The reports land in `build/handoff-readback/` and `build/1g25/handoff-readback/`, and `make readback-1.2` or `make readback-1g25` reads back one part alone |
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

- The 1.25 GHz grade was laid out in six top runs and three bank runs, each read by the paths of
  its stages (`runs/grade_p1_first_place.rst`, `runs/grade_t2_port_regions.rst`,
  `runs/grade_b1_bank_grid.rst`, `runs/grade_t3_route_eco.rst`). Its last layout passed sign-off
  with `--record` in the working build (sign-off 6, `runs/signoff_r6_grade.rst`), and then from
  clean checkouts of 75cd210 (sign-off 7, `runs/signoff_r7_release.rst`): the grade's record run
  (bank 29 checks, top 30, `runs/signoff.csv` unchanged) and the release run of all four levels
  (29, 31, 30 and 31 checks, every recorded figure met; `make signoff` status 0 in 272
  minutes, about 70 of them spent waiting for the record run's top sign-off).
  Every own check, the eight proofs of `make equiv-grade` and the BIST-mode runs of both parts
  passed in the release run. Both runs built the same layouts, and the same as sign-off 6's, by
  the checksums of the routed netlists and DEF. No RTL change was made, so no design review or
  bench patch of the grade exists; sign-off's mutants and coverage ran on the grade's RTL, which
  is release 1.2's.
- The 1.11 GHz part's BIST-mode power and drop were run on release 1.2's build of d6b3239 and
  again in sign-off 7's release run, with the same figures (`runs/power_bist.rst`).
- `make handoff-1.2`, `make handoff-1g25`, `make readback-1.2` and `make readback-1g25` ran in
  sign-off 7's release build: both parts' views packed, and both read-backs passed (5,116 port
  checks each, largest optimism +0.22 ps and +0.23 ps, no miss), with hand-offs 5 and 6's figures
  (`runs/signoff_r7_release.rst`, section Hand-off 7).
- CI (`make test`) passed all 40 steps from a clean checkout with `HOME` unset on commit 75cd210
  (28.9 minutes, beside the release run) and on 2d34f34 (30.5 minutes, beside the record run's
  last BIST-mode run), as it had on 62a17c2, 96650a7 and 548aeec, and on ac163ea, whose changes
  since 2d34f34 are documents and the wording of the hand-off's BIST procedure (37.1 minutes, on
  a new machine), on c384f76, which changes documents only (43.4 minutes), and on 47c550e, whose
  CI runs the layout's checks and proofs in a lane of their own so that the top's route no longer
  waits for its early sign-off (24.8 minutes).
- Release 1.2 was signed off in sign-off 5 (`runs/signoff_r5_eco2.rst`): the record run at
  c144d5e passed the bank (28 checks) and the ECO 2 top (30), and release runs at 22c1371 and at
  d6b3239, each from a clean checkout of its own, passed both (29 and 31, every recorded figure
  met) with the same routed top. Every own check of the ECO 2 top passed after each, and `make
  signoff` ended with status 0 (75, 74 and 73 minutes at eight threads).
- A first record run, at ceb35a7, failed the ECO 2 top's `clocks` check on port skew alone (the
  transfer's valid flag, 56.4 ps after the mean port register against a limit of 45 ps); the flag
  is now listed as an offset register with its reason, and the run was repeated from a new clean
  checkout. That first run also showed the AHB unit bench still expecting the 1.1 ID.
- The 1.0 and 1.1 tops rebuilt in the record runs equal their releases' routed netlists and DEF by
  checksum before each ECO starts from them, and ECO 1 rebuilt with the shared ECO script equals
  release 1.1's. Their own sign-offs still run: `make signoff-1.1` and `make signoff-1.0` at
  `THREADS=4`, side by side in the two release checkouts, gave SIGNOFF PASS for the bank (29) and
  for `hix_top_eco1` (31) and `hix_top` (30), each with every recorded figure met, and every own
  check and ECO 1's proofs passed (`runs/signoff_r5_eco2.rst`, section Releases 1.0 and 1.1). CI
  runs the 1.0 bench, coverage and mutants through sign-off on every commit.
- The 1.2 bench passes all twelve runs through sign-off (Verilator) and in the simulator; the
  failing case of 1.1 (`flash_waiting`) fails on the 1.1 RTL, and each new check was seen to fail
  on a hand-made copy of the patched RTL (`eco/eco2/README.rst`, section Bench). Its last three
  tests (`flash_ready_low`, `flash_write_wait`, `flash_reset_fall`) came after the record run and
  the first release run, whose benches did not have them, and the release run at d6b3239 ran
  them; mutants (96.7% and 95%) and coverage (98.6% and 97.8%) on the final bench are unchanged. The unit benches
  pass 276 runs. An independent review found no fault of the RTL change and three gaps in the
  specification, now fixed (design review, section Flash response ECO).
- Equivalence: for each ECO, the patched synthesis is proved against the patched RTL unit by unit,
  the ECO's routed netlist against the patched synthesis, and the ECO netlist against its start's
  with the changed pins cut (`make equiv-eco`, also in CI); ECO 2's last proof fails (undecided)
  when one changed pin is left uncut.
- `make handoff` built the 1.2 views from the record run's build and from each release run's,
  and `make handoff-readback` passed on each: 5,116 port checks in func and bist at SS and FF, the
  largest optimism +0.22 ps (`fl_rsp_data[89]` setup at SS), the largest pessimism 39.4 ps
  (`scan_out[4]` hold at SS) (`runs/handoff_r4_eco2.rst`, `runs/handoff_r5_release.rst`). The
  views of the three builds have the same checksums but for the GDS and SPEF files, whose layouts
  (release runs) and parasitics (all three) are equal.
- CI (`make test`) passed all 25 steps from a clean checkout with `HOME` unset on commit d6b3239
  (17.3 minutes, beside the second release run); the commits after it change only documents and
  records.
- The Murphi ordering models ran again on 75cd210 (`make model`: the same states and rules as
  before, no error found; `make model-variants`: all four variants fail on the ownership
  invariant, as they must; document Reference model and protocol models, section Protocol models).
