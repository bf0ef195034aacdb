# Drop model against the sign-off analysis

Measured on the lattice start and the second start of the packet buffer (sha256 ba0bc74f…), before the RTL mends (runs/second_start).

The model's node voltages at every standard cell were compared with OpenROAD's analyze_power_grid, run the way
signoff's ir check runs it (the kit's resistances, the feed points as the net's only pins, each instance loaded with
its power). The snapshots were taken with jessamine/odb/read_snapshot.py at commit 6cee95b and compared with
`python3 -m jessamine.compare`. The error is the largest difference over the standard cells, as a share of the worst
drop that PSM finds over them. The bar is 2% of the worst drop.

| database | compared with | net | cells | worst drop, PSM (mV) | worst drop, model (mV) | largest error (mV) | share of worst |
|---|---|---|---|---|---|---|---|
| gcd fixture, start | analyze_power_grid run as signoff drives it | VDD | 378 | 55.49 | 55.49 | 0.0005 | 0.0010% |
| gcd fixture, start | analyze_power_grid run as signoff drives it | VSS | 378 | 56.29 | 56.29 | 0.0005 | 0.0009% |
| gcd fixture with 230 candidates written | the same | VDD | 378 | 15.26 | 15.26 | 0.0005 | 0.0033% |
| gcd fixture with 230 candidates written | the same | VSS | 378 | 32.18 | 32.18 | 0.0005 | 0.0016% |
| reduced packet buffer, start, against a finished signoff ir run | signoff ir voltage files | VDD | 6079 | 92.83 | 92.83 | 0.0005 | 0.0006% |
| reduced packet buffer, start, against a finished signoff ir run | signoff ir voltage files | VSS | 6079 | 14.19 | 14.19 | 0.0005 | 0.0038% |
| reduced packet buffer with 1,030 rows written | analyze_power_grid | VDD | 6079 | 203.49 | 203.49 | 0.0005 | 0.0003% |
| reduced packet buffer with 1,030 rows written | analyze_power_grid | VSS | 6079 | 60.21 | 60.21 | 0.0005 | 0.0009% |
| full-size packet buffer, placed (42,296 cells, 12 SRAMs) | analyze_power_grid | VDD | 42296 | 569.47 | 569.47 | 0.0005 | 0.0001% |
| full-size packet buffer, placed (42,296 cells, 12 SRAMs) | analyze_power_grid | VSS | 42296 | 878.89 | 878.89 | 0.0005 | 0.0001% |

| full-size packet buffer, frozen start | signoff ir voltage files (judge of the start) | VDD | 45532 | 78.56 | 78.61 | 0.226 | 0.29% |
| full-size packet buffer, frozen start | the same | VSS | 45532 | 136.22 | 136.16 | 0.216 | 0.16% |
| full-size packet buffer, baseline | signoff ir voltage files (judge of the baseline) | VDD | 45532 | 75.95 | 76.00 | 0.218 | 0.29% |
| full-size packet buffer, baseline | the same | VSS | 45532 | 69.85 | 69.80 | 0.212 | 0.30% |
| full-size packet buffer, the tool's result (runs/lattice/packet_buffer_tool) | signoff ir voltage files (judge of the tool's result) | VDD | 45532 | 80.18 | 80.23 | 0.226 | 0.28% |
| full-size packet buffer, the tool's result | the same | VSS | 45532 | 114.74 | 114.69 | 0.215 | 0.19% |

The full-size rows compare the tool's own snapshot (`jessamine analyze` at commit 9513938, with its own instance
power from OpenSTA and the workload's activity) with the voltages of signoff's ir run in a fresh process (commit
33b083c). The block's power is 57.57 mW in the tool's analysis and 57.54 mW in signoff's power check. The largest
error sits at the same two cells on both databases (_59320_, an OR2x2, on VDD and _59321_, an OA21x2, on VSS); the
instance currents behind it were not compared one by one.

The gcd and placed-block rows use test currents (random or a fixed power a cell), so their drops are not those of a
workload. The signoff row uses the instance powers of signoff's own power check on the reduced start. On the gcd
and reduced rows with rows written, every resistor of the model equals a resistor of PSM's conductance dump
(none missing on either side, none different).

The tool's own figure for its result, formed from the start's factorization and the shipped candidates' updates
rather than from a new snapshot, was 181.12 mV against 178.17 mV from a snapshot of the written database (1.4% of the
worst drop); the report gives the former. The placed full-size rows are a database without routing.
