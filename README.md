# Purlin-L2

Purlin-L2 is the private 256 KB L2 cache of one server core, in ASAP7 at 1.125 GHz (889 ps).
It holds 4,096 lines of 64 bytes in eight banks interleaved by line, eight ways each, with one
capability tag per 128-bit word carried through hits, fills, evictions and snoops. The bank
partition `l2_bank` (14 SRAM macros, tag ECC, SEC-DED data, tree pseudo-LRU in flops) is
hardened once and placed eight times, four in R0 south of a horizontal spine and four in MX
north of it. The top `purlin_l2` holds the core port (south edge), the mesh port (north edge)
and the logic between them in that spine.

<img src="doc/images/purlin_l2_routed.png" width="640" alt="Routed top with its eight banks">

The design is described in doc/: the specification with its floorplan, clocking, sizes and
margins, the interface (every port, message and register, and what you see where requests
meet), the integration notes for the chip team (pin order, port timing, clock, reset, test and
the hand-off views), the design review and the model checking. Each run that decided something
has a record in runs/, and runs/runs.csv is the table of runs.

## Status

**The layouts of both levels were built again at ef70323, after the reset synchronizer changed
(run record "Reset taken at clock edges"). The bank is signed off on them (SIGNOFF PASS). The
top is not signed off: its whole sign-off run gave SIGNOFF FAIL on two slew items of one
static net, with DRC and IR drop open on their 'tool:' rows. Of the project's own checks,
only flat timing fails, on 4 bank inputs read 7.2 ps early at FF. Release 1.0 (commit
1e3f70b) was made before the reset change.**

The reset synchronizer's flops had an asynchronous clear, so the port registers, `top_rst_n`
and the bank reset registers sampled the fall of `rst_n` at no fixed time against `clk`, and
a valid output could leave with reset control fields. The synchronizer now samples `rst_n`
at both edges, so every reset register changes only at a rising edge of `clk`, and the port
registers take reset at the third edge after `rst_n` falls, all at once. `make reset-edges`
checks this in simulation, in CI and in `make signoff`.

The bank partition passed a whole sign-off run (SIGNOFF PASS, 28 checks, `--record`, eight
slots) on its layout of ef70323, which its RTL and flow leave as the signed-off bank of
release 1.0 (42,175 cells; setup +7.7 ps at SS, hold +11.8 ps at FF, 92.787 mW). The top is
routed to GDS on the bank's views, placed at a target density of 0.45, with M8 and M9 straps at
a 6.25 um pitch whose crossings take via arrays of 14 and 16 cuts, and an ECO stage between
routing and the final stage that brings the bank columns level, delays the top's clock against
the banks' (rounded down to whole buffers), buffers ports and bank outputs (from 35 ps before
their budget), holds the banks' inputs at FF to 26 ps after their own bank's mean clock
arrival, gives late core and mesh outputs a strong driver and slow core and mesh inputs a wide
wire, and repairs timing in routed rounds. Its final stage read setup +16.0 ps and hold
+8.7 ps, with 77,236 cells and SLVT 21.4%.

A whole sign-off run with `--record` on eight slots judged the top's layout of ef70323 in
1 h 33 min: SIGNOFF FAIL, 26 checks passed (among them bench 15 of 15, equivalence, gate
simulation, mutants, crossings, LVS, routing, grid, slack, clocks, power, levels and goals),
electrical failed, and ir and drc are open on their 'tool:' rows in `signoff/pending`. Against
the specification:

- slack: setup +10.3 ps, hold +3.2 ps, 36 of 36 items; scan shift met
- electrical: 2 pins over the 0.32 ns slew limit at SS, up to 0.346 ns, on one net of the
  `test_mode` tree that a weak delay cell (HB1xp67) drives over 58 um; `test_mode` is held
  still in both modes, and the flow's own extraction read no pin over its limits. It stands
  in `signoff/pending`; an ECO on the routed database that sizes that driver up is the next
  step, and no run has checked one yet.
- DRC: 25,758 markers of M4.W.3 and 176 of M4.S.2 in the 856 of 4,278 windows read, all
  inside the bank copies, where the sign-off reads the SRAM cells of the bank's GDS as empty.
  Each rule has a row of its own. No run has judged those places with the DRC deck: the
  bank's own DRC leaves out every marker within the box of a macro's pins on their layer, and
  only the router's check in the bank's run judged its wires there, against the SRAMs' LEF
  pins and obstructions.
- static IR drop of 5.34% (VDD) and 5.45% (VSS) against the top's 2% share, which the sign-off
  draws at the midpoints of the banks' supply pins (`make top-drop`, which spreads each bank's
  current over its pins at the sign-off's resistances, stands in and reads 0.720% and 0.871%)

An excerpt of the run is in runs/excerpts/purlin_l2_ef70323.txt.

The project checks on these layouts (section "Project checks") pass but flat timing. Flat
timing with the flow's extraction of both levels meets setup (+2.0 ps at SS) and hold (+14.2 ps
at SS, +3.9 ps at FF), holds every bank output within its budget and every register within 5%
of the period of the mean, but reads 4 bank inputs earlier than 20 ps after the mean at FF, by
up to 7.2 ps. It reads an input at the top's cell that drives it and leaves out the wire
across the bank's pin; the ECO stage, which holds each input at the pin to its bank's fast
budget, met all four there. The miss stands in `signoff/pending` (run record "Reset taken at
clock edges", section "Flat timing"). On the layout of the release the same reading with the
sign-off's own parasitics found 6 inputs early by up to 6.1 ps, which arrive 17.7 to 26.2 ps
after the earliest time at the bank pins (run record "Top rebuilt with fewer grid cuts and a
finer clock balance"); that weakness stays listed.

Three of the five top layouts made after the reset change did not close. In two, the clock
tree stage ended 132 and 141 ps short on the usual bank-to-port paths, repair after global
routing left over 100,000 tracks over 115%, and detailed routing did not converge; the third
stopped in the clock balance, which then had 12 steps. Nothing found
explains why one synthesis closes and another does not, so the layout flow does not close the
top from every start (run record "Reset taken at clock edges", section "New layout").

## Release 1.0

Release 1.0 is commit 1e3f70b. It predates the reset change above, and its layouts hold the
fault that the change mends. Its layouts are bit for bit those of 57f125d (the GDS files
but for their dates); the commits between them changed only the sign-off recipe, the README
and run records (run record "Release 1.0").

- Run on it: `make signoff` from a fresh clone with an empty `build/`, 3 h 38 min on
  2026-12-22, which exited 0; then `signoff run signoff/l2_bank.toml --release` in the same
  clone. Excerpts: runs/excerpts/release_1.0.txt and runs/excerpts/l2_bank_release_1.0.txt.
- Bank: SIGNOFF PASS with `--record` (28 checks) and under the release bars (29 checks). Setup
  +7.7 ps at SS, hold +11.8 ps at FF, 92.787 mW, every figure as in runs/signoff.csv.
- Top: SIGNOFF OPEN with `--record`, 27 checks passed, among them slack 42 of 42 (setup
  +3.5 ps at SS, hold +3.5 ps at FF), electrical, clocks, LVS, routing, levels and goals.
  Under the release bars (`signoff run ... --release`, 1 h 28 min, on the same layouts made
  again at ae0da25 after the machine was replaced): SIGNOFF FAIL, 28 checks passed, failed
  only ir and drc, the two open items below, with the same figures (run record "Release 1.0",
  section "Release bars"; excerpt runs/excerpts/purlin_l2_release_1.0.txt).
- Open items, each on a 'tool:' row:
  - DRC: 26,184 markers of M4.W.3 and 178 of M4.S.2 in the 856 of 4,278 windows read, all
    inside the bank copies, where the sign-off reads the SRAM cells of the bank's GDS as
    empty. Three attempts are recorded (run record "Top closure: clock balance, ECO and DRC").
    No run has judged those places with the DRC deck: the bank's own DRC leaves out every
    marker within the box of a macro's pins on their layer, and only the router's check in the
    bank's run judged its wires there, against the SRAMs' LEF pins and obstructions.
  - IR drop: 5.34% (VDD) and 5.45% (VSS) against 2%, with each bank's current drawn at the
    midpoints of its supply pins. `make top-drop`, which spreads it over the pins, reads
    0.883% and 0.871%.
- Project checks on it: floorplan, channels, top-drop, xcheck, scan shift, flat timing, M6
  bands and hand-off all pass.
- Rebuilding every view: `make signoff` (or `make synth` then `make layout`) and then
  `make handoff`, which writes build/handoff/l2_bank/ and build/handoff/purlin_l2/ with a
  MANIFEST naming the commit; `make release` applies the release bars to both levels. The
  integration notes, section "Hand-off views", say how to read each view.

## Targets and results

| Target | Result | Run | Commit |
|---|---|---|---|
| 889 ps at SS, 5% OCV, 27 ps setup uncertainty | bank placed +17.3 ps; top placed +61.9 ps on the routed bank's views | l2_bank_placement, top_placement | 6516f01, 726227a |
| same, routed, sign-off's own slack check | bank setup +7.7 ps at SS, hold +11.8 ps at FF, port skew 30.0 ps; top setup +10.3 ps, hold +3.2 ps, all 36 items passing (whole run) | reset-edges | ef70323 |
| flat timing across both levels | both routed and extracted by the flow, both modes: setup +2.0 ps and hold +14.2 ps at SS, hold +3.9 ps at FF | reset-edges | ef70323 |
| every bank port within its budget, all eight placements | none late at SS (worst margin 1.6 ps); 4 of 10,848 inputs earlier than 20 ps after the mean at FF by up to 7.2 ps, as read at the top's drivers (a listed miss); the ECO stage met them at the bank pins | reset-edges | ef70323 |
| hit latency at most 10 cycles | 10 | ci-clean-clone | 390029f |
| probe latency at most 16 cycles | 14 | ci-clean-clone | 390029f |
| one 256-bit beat per bank per cycle | reads 1.001, full-beat stores to both beats of lines in M 1.002 | ci-clean-clone | 390029f |
| SLVT at most 28% of cells at each level | bank 15.8% (routed, 42,175 cells), top 21.4% (routed, 77,236 cells) | reset-edges | ef70323 |
| bank utilization 54% at RTL freeze | 54.0% placed with the hold-buffer reserve, 56.2% routed as sign-off counts it | l2_bank_placement, signoff-bank-pass | 9cf83b6, e8acf4b |
| outline near 2:1 | 926.208 x 453.6 um (2.04:1), bank 219.456 x 181.44 um | top_placement | 726227a |
| channels at most 12 um | 10.368 um | top_placement | 726227a |
| a third of M6 reserved over each bank | seven symmetric bands of 8.64 um, 945 of 2,835 tracks, and on both routed layouts no bank M6 shape in a band and no top M6 wire over a bank outside one | project-checks-final | 705ddec |
| static IR drop, 1.0% bank share | 0.50% VDD, 0.47% VSS (sign-off, routed bank) | signoff-bank-pass | e8acf4b |
| static IR drop, 2.0% top share | sign-off 5.34% VDD, 5.45% VSS, drawn at the midpoints of the banks' supply pins; `make top-drop`, each bank's current spread over its pins, 0.720% VDD, 0.871% VSS | reset-edges | ef70323 |
| cells: bank about 25,000, top about 17,000 of its own (estimates) | bank 27,269 synthesized, 42,175 routed, top 29,408 synthesized, 77,236 routed after the ECO stage (see below) | reset-edges | ef70323 |
| 16-entry miss queue | 8 entries at `LINE_BUFFERS` = 1 (see below) | synthesis-first | 5950429 |
| mutants caught, at least 26 of 30 | bank 29 of 30; top 27 of 30 (1 more proved equivalent) and 18 of 20 in control logic | signoff-bank-pass, top-density | 6a335be, 141ae46 |
| coverage, 90% of lines and branches | top 98.7% lines, 97.3% branches; bank 98.3%, 96.2% | ci-clean-clone, signoff-bank-pass | baccea0, 6a335be |

The run names are those of runs/runs.csv. The SRAM macros' timing views are given for one
typical corner only, so every figure above that rests on them is an estimate: the setup and
hold figures of both levels, the flat timing and the bank port budgets. The bank's IR
drop rests on estimated macro powers and is an estimate as well. The latencies and beat rates
come from the testbench on the RTL and rest on neither.

## Where the design differs from the requirements

| Figure | Requirements | This design | Run record, commit |
|---|---|---|---|
| bank cells | about 25,000 (estimate) | 27,269 synthesized, 42,175 routed with 8,944 hold cells among them | runs table row "signoff-bank-pass" at 6a335be, "Hold cells" at 5faef9d |
| top cells of its own | about 17,000 (estimate) | 29,408 synthesized (14,477 registers), 77,236 routed with 15,900 delay cells among them | "Reset taken at clock edges" at ef70323 |
| all levels | about 217,000 cells and 112 macros as placed | 8 x 42,175 + 77,236 = 414,636 routed logic cells and 112 macros | the rows above |
| miss queue | 16 entries | 8 entries, one per bank | "First synthesis of both levels" at 5950429 |

Both levels synthesize above their estimates because of flops. The flop used (`DFFHQN`) has
only an inverted output and every register keeps its true value, so about one inverter stands beside
every second flop. The top's two half stations hold 9,264 flops with queues of four entries,
against about 6,500 flops planned for three, because a bank needs four return credits to send
one beat per cycle around its credit loop (run record "First synthesis of both levels").

Layout then adds scan flops, a buffer at every bank input pin, the clock trees with the
SRAMs' own clock buffers, timing repair and hold cells. Of the bank's 8,944 hold cells, 6,327
pad scan inputs. The chains were stitched by location before the clock tree existed, so most
hops join flops under different tree nodes, and the 5% OCV on both branches needs padding.
Another 1,829 pad registers written from input pins, where OCV on the whole insertion delay
outweighs the 20 ps earliest arrival of the inputs (run record "Hold cells"). Reordering the
chains by clock tree node took a trial bank to 3,308 hold cells and 36,610 cells, with setup
and hold met in the flow but no sign-off run. The signed-off bank does not have that step,
because taking it in rebuilds the bank from its floorplan and needs new sign-off runs of both
levels. A later trial took the step through both levels' layouts: the bank came to 2,367 hold
cells and 35,730 cells, the whole L2 to 355,217 logic cells against the 406,696 of release 1.0, but the top's
clock balance on the new bank views needed 28 steps, and flat timing missed one bank output by
2.3 ps and two inputs by up to 3.9 ps (run record "Hold cells", last section). It is not in
release 1.0.

The requirements' 16-entry miss queue follows from the two line buffers per bank that they
plan. They accept 1 to 3 after trial synthesis, and `LINE_BUFFERS` is 1 because that brings a
bank nearest its estimate (27,201 cells at 1, 30,001 at 2 and 32,417 at 3, before scan and hold
cells). The miss queue keeps one entry per line buffer of each bank, so it has 8 entries, and
the write-back tracking has 8 as well. One fill per bank can be outstanding, eight in the L2.
The specification states that the RTL stays correct for 1 to 3 line buffers, but only
`LINE_BUFFERS` = 1 has been laid out and signed off.

## Project checks

The sign-off command judges each level on its own. These checks, run by `make signoff` after
both sign-off runs, cover what it does not measure. Each check was seen to fail on a bad
input: the target of the same name with `-case`, and for the hand-off a copy of the tree with
views taken out (run record "Top timing views").

| Check | Target | Last result | Run |
|---|---|---|---|
| bank floorplan: utilization, M6 band share, pin sides and order, macro orientation, scan chains | `make -f flow/flow.mk check-floorplan` | passes | ci-clean-clone |
| plain channels of at most 12 um between banks, pin sides of the top | `make -f flow/flow.mk check-channels` | passes, 10.368 um | reset-edges |
| SLVT share of at most 28% at each level | `scripts/vt_share`, after synthesis and in the detailed placement, clock tree and final stages of both levels and the top's ECO stage, each of which stops over the limit; `make vt-share` on both final layouts | bank 15.8% of 42,175, top 21.4% of 77,236 routed cells (ef70323) | reset-edges |
| no bank M6 wire in a reserved band, no top M6 wire over a bank outside one | `make check-m6` | passes at ef70323: bank 0 of 56,298 signal shapes in a band, none of the top's over a bank outside one | reset-edges |
| flat timing of both levels, SS and FF, func and shift, with every bank port against its budget | `make flat-timing` | fails at ef70323 (pending row `flat_timing`): setup +2.0 ps and hold +14.2 ps at SS, hold +3.9 ps at FF, no bank port late (worst margin 1.6 ps), but 4 inputs early at FF by up to 7.2 ps at the top's drivers; it passed at 57f125d | reset-edges, top-balance |
| clock insertion at every register of both levels within 5% of the period of their mean | `make flat-timing` | passes at ef70323 (spread 64.7 ps at SS; none of 76,901 registers beyond 44.45 ps from the mean at SS or FF) | reset-edges |
| scan shift through every chain of the latest netlists | `make scan-shift` | passes at ef70323, 4 bank and 36 top chains on the final netlists | reset-edges |
| no control output unknown after reset, four-state | `make xcheck` | passes on the RTL and both synthesized netlists at ef70323 | reset-edges |
| every reset register (`port_rst_n`, `top_rst_n`, `bank_rst_n`, each bank's own) changes only at rising edges of `clk`, with `rst_n` lowered between edges in mid-traffic | `make reset-edges` (also in CI) | passes at ef70323, seeds 1 to 3; seen to fail on a synchronizer with an asynchronous clear | reset-edges |
| pin order tables of the integration notes against the routed top | `make -f flow/flow.mk check-pin-order` | passes on all four edges, 1,388 pins (ef70323) | reset-edges |
| static drop of the routed top from the bump sources to the banks, each bank's signed-off power spread over its supply pins, at the sign-off's sheet and cut resistances, against the top's 2.0% share | `make -f flow/flow.mk top-drop` | passes at ef70323: VDD 0.720%, VSS 0.871%; seen to fail at 2.945% on a trial grid with M8 at a 20 um pitch | reset-edges, top-power-grid |
| hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order) | `make handoff` | passes, every view of both levels, the top's from its layout of ef70323 | reset-edges |

## RTL freeze

The RTL is frozen at commit 857cecb. After it, a change to `rtl/` needs a reason from a
report, a review or a failing test, named in its commit and recorded in runs/. The last
change before the freeze made the top's assertions wait for the reset pin as well, which
gate simulation from a random start asked for. It changes no synthesized cell.

One change came after the freeze. The reset synchronizer's flops cleared asynchronously, so
the port registers, `top_rst_n` and the bank reset registers sampled the fall of `rst_n` at
no fixed time against `clk`. They now sample it through both flops, and the port registers
take reset two edges later than before, all at the same edge (commits aa8af76 and ef70323,
run record "Reset taken at clock edges"). `make reset-edges` failed before the change and
passes after it.

## Building

    make ci          # the test command: unit tests and the reset edge check, then bench with coverage and mutants beside synthesis, bank placement, equivalence, early sign-off and the floorplan check
    make lint        # both levels' RTL
    make synth       # both levels
    make bench       # the testbench of both levels on the RTL, through the sign-off command
    make layout      # the bank through GDS and views, then the top through its ECO stage to GDS
    make handoff     # the top's Liberty views and pin table, then every view of both levels into build/handoff/
    make model       # the two Murphi models (outside CI)
    make signoff     # every level rebuilt and signed off, with the project's own checks
    make release     # after make signoff: both levels under the release bars, in build/signoff_release/

`make signoff` runs the bank's sign-off (8 cores, `SIGNOFF_JOBS`) while the top is laid out, and
the top's after both, since the top's run needs the bank's verdict; both runs add `--record`.
Results go to `build/` (a folder, or a link to one, never committed). Stages rerun only when
the content of their inputs changes. `make handoff` builds no stage of either layout, so run
`make layout` first. The integration notes describe each view and its `MANIFEST`. `make ci`
passed on a clean clone of 37cf882 in 15 min 48 s with a sign-off run beside it (run record
"CI on a clean clone", thirteenth run).

## Tools

The project needs the installed `signoff` command, which judges every level, and four team
tools for synthesis, place and route, simulation and equivalence. Those four are named only in
tools/, whose README gives their versions and which one runs each step. The open tools are
Verilator (unit tests, and the sign-off command's simulations), Yosys (read by the sign-off
command's mutant runs), OpenROAD (layout pictures), KLayout (the GDS merge), rumur (Debian package,
for `make model`) and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
