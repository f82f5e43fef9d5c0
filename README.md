# Purlin-L2

Purlin-L2 is the private 256 KB L2 cache of one server core, in ASAP7 at 1.125 GHz (889 ps).
It holds 4,096 lines of 64 bytes in eight banks interleaved by line, eight ways each, with one
capability tag per 128-bit word carried through hits, fills, evictions and snoops. The bank
partition `l2_bank` (14 SRAM macros, tag ECC, SEC-DED data, tree pseudo-LRU in flops) is
hardened once and placed eight times, four in R0 south of a horizontal spine and four in MX
north of it. The top `purlin_l2` holds the core port (south edge), the mesh port (north edge)
and the logic between them in that spine.

<img src="doc/images/purlin_l2_routed.png" width="640" alt="Routed top with its eight banks">

The design is described in doc/: the specification, the interface (every port, message and
register, and what is seen where requests meet), the design review, the model checking and
the integration notes.

**Status: the bank is signed off; the top is not. The RTL is frozen.** The bank partition
passed a whole sign-off run on its rerouted layout (runs/signoff-bank-pass.rst). The top is
routed to GDS on the bank's signed-off views. Its first whole sign-off run failed on a layout
that detailed routing had left with shorts and opens; a second routing of the same clock tree
is clean of router markers and was judged by a partial run (runs/signoff-top-first.rst). The
top still misses setup by 85 ps and hold by 32 ps, and DRC found faults in its first layout. Every known miss stands in `signoff/pending` with its figure.

## Targets and results

| Target (the specification's) | Result | Run (runs/) | Commit |
|---|---|---|---|
| 889 ps at SS, 5% OCV, 27 ps setup uncertainty | bank placed +17.3 ps; top placed +61.9 ps on the routed bank's views | l2_bank_placement, top_placement | 6516f01, 726227a |
| same, routed, sign-off's own slack check | bank setup +7.7 ps at SS, hold +11.8 ps at FF, port skew 30.0 ps; top setup -84.8 ps at SS (97 endpoints), hold -31.5 ps at FF (302 endpoints) on its second routed layout | signoff-bank-pass, signoff-top-first | e8acf4b, b75f43e |
| flat timing across both levels | both routed and extracted: SS func setup -55.2 ps (149 endpoints), hold -16.0 ps SS and -15.9 ps FF | project-checks-final | 705ddec |
| every bank port within its budget, all eight placements | 77 of 10,844 ports late at SS (worst 56.6 ps); 1,245 inputs earlier than 20 ps after the mean at FF | project-checks-final | 705ddec |
| hit latency at most 10 cycles | 10 | ci-clean-clone | 390029f |
| probe latency at most 16 cycles | 14 | ci-clean-clone | 390029f |
| one 256-bit beat per bank per cycle | reads 1.001, full-beat stores 1.002 | ci-clean-clone | 390029f |
| SLVT at most 28% of cells at each level | bank 15.8% (routed), top 26.5% (routed) | project-checks-final, signoff-top-first | c5489fe, b75f43e |
| bank utilization 54% | 54.6% with the hold-buffer reserve | l2_bank_placement | 6516f01 |
| outline near 2:1 | 926.208 x 453.6 um (2.04:1), bank 219.456 x 181.44 um | top_placement | 726227a |
| channels at most 12 um | 10.368 um | top_placement | 726227a |
| a third of M6 reserved over each bank | seven bands of 8.64 um, exactly a third, symmetric | l2_bank_placement | 6516f01 |
| static IR drop, 1.0% bank share | 0.50% VDD, 0.47% VSS (sign-off, routed bank) | signoff-bank-pass | e8acf4b |
| static IR drop, 2.0% top share | not judged: the first routed top's parasitics could not be read, the second's run had not finished | signoff-top-first | b75f43e |
| cells: bank about 25,000, top about 17,000 of its own | bank 27,283 synthesized, 42,175 routed; top 29,066 synthesized, 65,719 routed; 247,172 in all levels as sign-off counts them | signoff-bank-pass, signoff-top-first | e8acf4b, b75f43e |
| mutants caught, at least 26 of 30 | bank 29 of 30; top 27 of 30 in its whole run (28 in an earlier draw) | signoff-bank-pass, signoff-top-first, mutants-top | e8acf4b, b75f43e, a4d7c36 |
| coverage, 90% of lines and branches | top 98.7% lines, 97.3% branches; bank 98.3%, 96.2% | signoff-bank-pass, signoff-top-first | e8acf4b, b75f43e |

The SRAM timing views are typical-only, so every timing figure that rests on them is an
estimate. The cell counts are over their estimates because of flops (every ASAP7 scan flop has
only an inverted output) and, after the clock tree, about 10,000 hold buffers per bank;
the first synthesis record in runs/ gives the breakdown.

## Project checks

The sign-off command judges each level on its own. These checks, run by `make signoff` after
both sign-off runs, cover what it does not measure. Each has a failing case (the target of
the same name with `-case`) that is seen to fail.

| Check | Target | Last result | Run (runs/) |
|---|---|---|---|
| bank floorplan: utilization, M6 band share, pin sides and order, macro orientation, scan chains | `make -f flow/flow.mk check-floorplan` | passes | ci-clean-clone |
| plain channels of at most 12 um between banks, pin sides of the top | `make -f flow/flow.mk check-channels` | passes, 10.368 um | project-checks-final |
| SLVT share of at most 28% at each level | `scripts/vt_share`, run by each flow stage | bank 15.8% of 42,175, top 26.5% of 65,719 routed cells | project-checks-final, signoff-top-first |
| no bank M6 wire in a reserved band, no top M6 wire over a bank outside one | `make check-m6` | passes: bank 0 of 56,298 signal shapes in a band, top 0 of 5,476 over a bank outside one | project-checks-final |
| flat timing of both levels, SS and FF, func and shift, with every bank port against its budget | `make flat-timing` | fails, see the table above | project-checks-final |
| clock insertion at every register of both levels within 5% of the period of their mean | `make flat-timing` | fails: skew 107.0 ps SS, 98.2 ps FF, the top's half-station queues earliest | project-checks-final |
| scan shift through every chain of the latest netlists | `make scan-shift` | passes, 4 bank and 36 top chains on the final netlists | project-checks-final |
| no control output unknown after reset, four-state | `make xcheck` | passes on the RTL and both synthesized netlists | project-checks-final |
| hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) | `make handoff` | passes; the top's flow writes no Liberty views yet | project-checks-final |

## RTL freeze

The RTL is frozen at commit 857cecb. After it, a change to `rtl/` needs a reason from a
report, a review or a failing test, named in its commit and recorded in runs/. The last
change before the freeze made the top's assertions wait for the reset pin as well, which
gate simulation from a random start asked for; it changes no synthesized cell.

| At freeze | `l2_bank` | `purlin_l2` |
|---|---|---|
| outline | 219.456 x 181.44 um | 926.208 x 453.6 um (2.04:1), eight banks |
| utilization | 54.0% placed (the sizing figure), 56.2% routed as sign-off counts it | |
| cells from synthesis | 27,283 (7,803 registers, 14 SRAM macros) | 29,074 of its own (14,477 registers) |
| cells in the layout | 42,175 routed | 65,719 routed |

The cell counts come from synthesis at 857cecb (the same netlists as at 17:13, which the
assertion change left identical), the whole sign-off runs of both levels (signoff-bank-pass,
signoff-top-first).

## Building

    make ci          # the test command: unit tests, bench, synthesis, bank placement, equivalence, early sign-off, floorplan check
    make synth       # both levels
    make layout      # bank through GDS and views, then the top through GDS
    make model       # the two Murphi models (outside CI)
    make signoff     # every level rebuilt and signed off, with the project's own checks

Results go to `build/` (a folder, or a link to one, never committed). Stages rerun only when
the content of their inputs changes.

## Tools

The project needs the installed `signoff` command, which judges every level, and the four team
tools for synthesis, place and route, simulation and equivalence, which are named only in
tools/ (tools/README.rst gives their versions and which one runs each step). The open tools it
also uses are Verilator, Yosys, OpenROAD, KLayout, rumur (Debian package, for `make model`)
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
