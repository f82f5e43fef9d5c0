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

**The top was laid out again at 02bb788 from its routed database of ef70323, with an ECO
stage that now judges the slews of the nets that the modes hold still and holds the bank
inputs where flat timing reads them (run record "Slews of held nets and early bank inputs in
the top's ECO"). The bank is signed off on its layout of ef70323 (SIGNOFF PASS). The top is
not signed off: its whole sign-off run gave SIGNOFF OPEN, with only DRC and IR drop open, each on
its 'tool:' row in `signoff/pending`. Every project check passes. Release 1.0 (commit 1e3f70b) was
made before the reset change of the section "RTL freeze".**

The bank partition passed a whole sign-off run (SIGNOFF PASS, 28 checks, `--record`, eight
slots) on its layout of ef70323 (42,175 cells; setup +7.7 ps at SS, hold +11.8 ps at FF,
92.787 mW); no bank file has changed since. The top is routed to GDS on the bank's views,
placed at a target density of 0.45, with M8 and M9 straps at a 6.25 um pitch whose crossings
take via arrays of 14 and 16 cuts, and an ECO stage between routing and the final stage. The
ECO stage brings the bank columns level, delays the top's clock against the banks' (rounded
down to whole buffers), buffers ports and bank outputs (from 35 ps before their budget), holds
the banks' inputs at FF to 26 ps after their own bank's mean clock arrival, gives late core
and mesh outputs a strong driver and slow core and mesh inputs a wide wire, and repairs
timing in routed rounds. It then repairs and counts the pins over their slew, capacitance and
fanout limits with `scan_en` and `test_mode` released from the case analysis, which else
hides the slews of their nets, and puts a buffer next to the pin of every functional bank
input whose driver reads earlier at FF than flat timing's bound plus 3 ps; it buffered 7. The
final stage stops if a pin is over its limits with both ports released; it read none, setup
+26.4 ps and hold +8.7 ps, with 77,623 cells and SLVT 21.3%. The bank's flow still repairs its
slews under the modes' case analysis; on its signed-off layout a probe with both ports released
read no pin over (worst 0.294 ns), as the bank's sign-off did.

A whole sign-off run with `--record` on eight slots judged the top's layout of 02bb788 in
1 h 36 min: SIGNOFF OPEN, 27 checks passed (among them bench 15 of 15, equivalence, gate
simulation, mutants, crossings, LVS, routing, grid, electrical, slack, clocks, power, levels
and goals), and ir and drc open on their 'tool:' rows. Against the specification:

- slack: setup +10.3 ps, hold +6.2 ps, 36 of 36 items; scan shift met
- electrical: 13 of 13 items, no pin over its slew or capacitance limit at SS, TT or FF in
  either mode
- DRC: 25,940 markers of M4.W.3 and 176 of M4.S.2 in the 856 of 4,278 windows read, all
  inside the bank copies, where the sign-off reads the SRAM cells of the bank's GDS as empty.
  Each rule has a row of its own. No run has judged those places with the DRC deck: the
  bank's own DRC leaves out every marker within the box of a macro's pins on their layer, and
  only the router's check in the bank's run judged its wires there, against the SRAMs' LEF
  pins and obstructions.
- static IR drop of 5.34% (VDD) and 5.45% (VSS) against the top's 2% share, which the sign-off
  draws at the midpoints of the banks' supply pins (`make top-drop`, which spreads each bank's
  current over its pins at the sign-off's resistances, stands in and reads 0.720% and 0.871%)

An excerpt of the run is in runs/excerpts/purlin_l2_02bb788.txt.

On a replaced machine, `make synth` and `make signoff` at 975da63 (documents changed since
02bb788) rebuilt both levels into an empty build folder in 160 minutes and gave every figure
above again: the bank SIGNOFF PASS, the top SIGNOFF OPEN on the same two 'tool:' rows with
the same marker counts and drop, and every project check passing (run record "Every result
rebuilt on a replaced machine").

The project checks on these layouts (section "Project checks") all pass. Flat timing with the
flow's extraction of both levels meets setup (+12.5 ps at SS) and hold (+13.0 ps at SS,
+5.6 ps at FF), holds every bank output within its budget (worst margin 2.9 ps at SS) and
every functional bank input no earlier than 20 ps after the mean of both levels at FF (worst
margin 6.3 ps), and every register within 5% of the period of the mean. It reads an input at
the top's cell that drives it, which the ECO stage now reads as well. The same reading at FF
with the sign-off's own parasitics of both levels (not a project check) finds 3 inputs early by
up to 1.9 ps (`u_bank5/req_wdata[139]`), with hold met at +6.3 ps and every register within
44.45 ps of the mean; on the release layout it found 6 early by up to 6.1 ps. That weakness
stays listed (run record "Slews of held nets and early bank inputs in the top's ECO").

Three of the five top layouts made from new syntheses after the reset change did not close.
In two, the clock tree stage ended 132 and 141 ps short on the usual bank-to-port paths,
repair after global routing left over 100,000 tracks over 115%, and detailed routing did not
converge; the third stopped in the clock balance, which then had 12 steps. Nothing found
explains why one synthesis closes and another does not, so the layout flow does not close the
top from every start (run record "Reset taken at clock edges", section "New layout").

## Release 1.0

Release 1.0 is commit 1e3f70b. It predates the reset change (section "RTL freeze"), and its
layouts hold the fault that the change mends. Its layouts are bit for bit those of 57f125d
(the GDS files but for their dates); the commits between them changed only the sign-off
recipe, the README and run records (run record "Release 1.0").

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
| same, routed, sign-off's own slack check | bank setup +7.7 ps at SS, hold +11.8 ps at FF, port skew 30.0 ps; top setup +10.3 ps, hold +6.2 ps, all 36 items passing (whole run) | reset-edges, eco-limits | ef70323, 02bb788 |
| flat timing across both levels | both routed and extracted by the flow, both modes: setup +12.5 ps and hold +13.0 ps at SS, hold +5.6 ps at FF | eco-limits | 02bb788 |
| every bank port within its budget, all eight placements | none of 10,848 late at SS (worst margin 2.9 ps) and no functional input earlier than 20 ps after the mean at FF, read at the top's drivers (worst margin 6.3 ps) | eco-limits | 02bb788 |
| hit latency at most 10 cycles | 10 | ci-clean-clone | 390029f |
| probe latency at most 16 cycles | 14 | ci-clean-clone | 390029f |
| one 256-bit beat per bank per cycle | reads 1.001, full-beat stores to both beats of lines in M 1.002 | ci-clean-clone | 390029f |
| SLVT at most 28% of cells at each level | bank 15.8% (routed, 42,175 cells), top 21.3% (routed, 77,623 cells) | reset-edges, eco-limits | ef70323, 02bb788 |
| bank utilization 54% at RTL freeze | 54.0% placed with the hold-buffer reserve, 56.2% routed as sign-off counts it | l2_bank_placement, signoff-bank-pass | 9cf83b6, e8acf4b |
| outline near 2:1 | 926.208 x 453.6 um (2.04:1), bank 219.456 x 181.44 um | top_placement | 726227a |
| channels at most 12 um | 10.368 um | top_placement | 726227a |
| a third of M6 reserved over each bank | seven symmetric bands of 8.64 um, 945 of 2,835 tracks, and on both routed layouts no bank M6 shape in a band and no top M6 wire over a bank outside one | project-checks-final | 705ddec |
| static IR drop, 1.0% bank share | 0.50% VDD, 0.47% VSS (sign-off, routed bank) | signoff-bank-pass | e8acf4b |
| static IR drop, 2.0% top share | sign-off 5.34% VDD, 5.45% VSS, drawn at the midpoints of the banks' supply pins; `make top-drop`, each bank's current spread over its pins, 0.720% VDD, 0.871% VSS | eco-limits | 02bb788 |
| cells: bank about 25,000, top about 17,000 of its own (estimates) | bank 27,269 synthesized, 42,175 routed, top 29,408 synthesized, 77,623 routed after the ECO stage (see below) | reset-edges, eco-limits | ef70323, 02bb788 |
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
| top cells of its own | about 17,000 (estimate) | 29,408 synthesized (14,477 registers), 77,623 routed with 16,259 delay cells among them | "Slews of held nets and early bank inputs in the top's ECO" at 02bb788 |
| all levels | about 217,000 cells and 112 macros as placed | 8 x 42,175 + 77,623 = 415,023 routed logic cells and 112 macros | the rows above |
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
| plain channels of at most 12 um between banks, pin sides of the top | `make -f flow/flow.mk check-channels` | passes, 10.368 um (02bb788) | eco-limits |
| SLVT share of at most 28% at each level | `scripts/vt_share`, after synthesis and in the detailed placement, clock tree and final stages of both levels and the top's ECO stage, each of which stops over the limit; `make vt-share` on both final layouts | bank 15.8% of 42,175 (ef70323), top 21.3% of 77,623 routed cells (02bb788) | eco-limits |
| no bank M6 wire in a reserved band, no top M6 wire over a bank outside one | `make check-m6` | passes at 02bb788: bank 0 of 56,298 signal shapes in a band, none of the top's over a bank outside one | eco-limits |
| flat timing of both levels, SS and FF, func and shift, with every bank port against its budget | `make flat-timing` | passes at 02bb788: setup +12.5 ps and hold +13.0 ps at SS, hold +5.6 ps at FF, no bank port late (worst margin 2.9 ps), no input early (worst margin 6.3 ps at FF); it failed at ef70323 on 4 inputs early by up to 7.2 ps | eco-limits, reset-edges |
| clock insertion at every register of both levels within 5% of the period of their mean | `make flat-timing` | passes at 02bb788 (spread 62.6 ps at SS, 64.6 ps at FF; none of 76,901 registers beyond 44.45 ps from the mean) | eco-limits |
| scan shift through every chain of the latest netlists | `make scan-shift` | passes at 02bb788, 4 bank and 36 top chains on the final netlists | eco-limits |
| no control output unknown after reset, four-state | `make xcheck` | passes on the RTL and both synthesized netlists at 02bb788 | eco-limits |
| every reset register (`port_rst_n`, `top_rst_n`, `bank_rst_n`, each bank's own) changes only at rising edges of `clk`, with `rst_n` lowered between edges in mid-traffic | `make reset-edges` (also in CI) | passes at 02bb788, seeds 1 to 3; seen to fail on a synchronizer with an asynchronous clear | eco-limits, reset-edges |
| pin order tables of the integration notes against the routed top | `make -f flow/flow.mk check-pin-order` | passes on all four edges, 1,388 pins (02bb788) | eco-limits |
| no pin of the top over its slew, capacitance or fanout limit with `scan_en` and `test_mode` released from the case analysis | the top's final stage, which stops and deletes its database on a pin over | passes at 02bb788 (no pin); stopped on the ECO database of ef70323 on 2 pins (0.411 and 0.404 ns) | eco-limits |
| static drop of the routed top from the bump sources to the banks, each bank's signed-off power spread over its supply pins, at the sign-off's sheet and cut resistances, against the top's 2.0% share | `make -f flow/flow.mk top-drop` | passes at 02bb788: VDD 0.720%, VSS 0.871%; seen to fail at 2.945% on a trial grid with M8 at a 20 um pitch | eco-limits, top-power-grid |
| hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order) | `make handoff` | passes, every view of both levels, the bank's from its layout of ef70323 and the top's from its layout of 02bb788 | eco-limits |

## RTL freeze

The RTL is frozen at commit 857cecb. After it, a change to `rtl/` needs a reason from a
report, a review or a failing test, named in its commit and recorded in runs/. The last
change before the freeze made the top's assertions wait for the reset pin as well, which
gate simulation from a random start asked for. It changes no synthesized cell.

One change came after the freeze, in commits aa8af76 and ef70323: the reset synchronizer
samples `rst_n` at every rising edge of `clk` through both of its flops, with no asynchronous
clear, and its test-mode bypass is an AND kept apart. Every reset register therefore changes
only at a rising edge, and the port registers take reset at the third edge after `rst_n`
falls, all at once. `make reset-edges` checks it (run record "Reset taken at clock edges").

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
passed on a clean clone of 975da63 in 15 min 15 s on a replaced machine (run record "CI on a
clean clone", fifteenth run).

## Tools

The project needs the installed `signoff` command, which judges every level, and four team
tools for synthesis, place and route, simulation and equivalence. Those four are named only in
tools/, whose README gives their versions and which one runs each step. The open tools are
Verilator (unit tests, and the sign-off command's simulations), Yosys (read by the sign-off
command's mutant runs), OpenROAD (layout pictures), KLayout (the GDS merge), rumur (Debian package,
for `make model`) and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
