# Occupancy Efficiency of the Track Model

Commit: c7b4f4e. The study was first run on the working tree before commit
fdf3f84 and rerun on c7b4f4e, with the same figures in every row.

The efficiency study runs generated tracks through the bit-exact model with the
tables of the table generator and counts the tracks whose home supercell is set
in the linker frame of their event half tick (specification, Section 15.5). It
was run with the committed settings of the table generator, 200,000 tracks per
row, four tracks per event, events 16 ticks apart, angles within 30 degrees.

## Commands

```
make -C model efficiency
```

which builds the programs, generates the tables into `build/model/tables` and runs

```
build/model/tsf_efficiency --weight build/model/tables/weight.mem \
    --calibration build/model/tables/calibration.mem --tracks 200000 --seed 1 \
    --image IMAGE [--extra-groups 2] [--drop 0.05] --target T
```

for the six rows below. The whole target took 89 s on one core.

## Result

All six rows meet their targets. The error is the binomial standard error.

| Build           | Hits dropped | Right occupancy | Error    | Target | Ghost supercells per event |
|-----------------|--------------|-----------------|----------|--------|----------------------------|
| stereo          | 0            | 0.99949         | 0.00005  | 0.98   | 0.090                      |
| stereo          | 5%           | 0.98086         | 0.00031  | 0.95   | 0.090                      |
| axial           | 0            | 0.99928         | 0.00006  | 0.98   | 0.103                      |
| axial           | 5%           | 0.98070         | 0.00031  | 0.95   | 0.104                      |
| stereo, +2 groups | 0          | 0.99940         | 0.00005  | 0.98   | 0.086                      |
| stereo, +2 groups | 5%         | 0.98097         | 0.00031  | 0.95   | 0.088                      |

Lines from the first two rows:

```
image stereo extra_groups 0 seed 1 tracks 200000 drop 0 background 0 dead 0 angle 30
window +-0 half ticks: 199898 of 200000, efficiency 0.99949 +- 0.00005  (right occupancy)
target 0.980: met
image stereo extra_groups 0 seed 1 tracks 200000 drop 0.05 background 0 dead 0 angle 30
window +-0 half ticks: 196171 of 200000, efficiency 0.98086 +- 0.00031  (right occupancy)
target 0.950: met
```

No linker frame had a bad CRC or half bit in any row.

## First tables missed both targets

The first settings gave a pattern its weight only when the home group (the one
whose pivot cell holds the track) made at least half of its occurrences. Both
stereo targets were missed. The misses were tracks crossing the pivot layer
within 0.1 cell of a pivot-cell boundary at angles of 10 to 25 degrees. Such a
track makes nearly the same pattern in both neighbouring groups, each group is
the home group for about half of them, and both patterns fell just under the
limit and got weight 0.

The limit `home_share` was lowered to 0.25 in the table generator settings.
Patterns made mostly by neighbouring groups still get weight 0, which keeps the
ghost rate near 0.09 supercells per event. Setting it to 0 gave 0.56.

| Tables               | Clean, stereo      | 5% dropped, stereo | Ghosts per event |
|----------------------|--------------------|--------------------|------------------|
| `home_share` 0.5     | 0.97152 +- 0.00037 | 0.94928 +- 0.00049 | 0.036            |
| `home_share` 0.25    | 0.99949 +- 0.00005 | 0.98086 +- 0.00031 | 0.090            |

Rerunning the first tables with `--target 0.98` prints `target 0.980: MISSED`
and exits with status 1.

## Other conditions

These rows have no target and were run once each with the committed tables
(stereo image, 200,000 tracks).

| Condition                              | Seed | Right occupancy    |
|----------------------------------------|------|--------------------|
| background 0.002 per wire and tick     | 2    | 0.97918 +- 0.00032 |
| 1% dead wires, masked                  | 3    | 0.99922 +- 0.00006 |
| 5% dropped and background 0.002        | 4    | 0.96137 +- 0.00043 |

With background the clean figure falls below 0.98. A background hit changes
the pattern to one the generator never trains on, which then has weight 0.
The generator does not yet add background to its training sample.

## Not checked

The tracks and the tables come from the same geometry and drift model
(Section 15.3), so the figures show that the algorithm and tables work on
that model, not on a real chamber. The angle range of 30 degrees and the drift
times of 1.25 to 3.25 ticks are assumptions. The top-level testbench compares
the RTL with the model frame by frame on generated tracks (runs/tb-top.md), but
the efficiency figures themselves come from the model alone.

## Later change, 36 groups per stereo superlayer

Commit: 102f885 with the `efficiency-later` target and the supercell breakdown
of `tsf_efficiency`.

The later change adds two pivot groups to each stereo superlayer, giving 36
groups and 38 wires per layer. A supercell then holds five and four groups in
turn (groups 0 to 4, 5 to 8, 9 to 13, and so on), where the 34-group build has
five, four, four, four, five, four, four and four.

### Tables

The pattern tables do not depend on the number of groups. The table generator
takes no board geometry. Its settings are the seed, track count, angle range,
drift times, drop rate, passes and the weight rules, and it trains one pivot
group in a 40-wire strip of its own. A pattern is fixed by the eight cells of
the group, the half-cell stagger of the layers and the drift model, which are
the same in every build, and one table serves every engine of both images. The
later change therefore uses the committed tables, which `make tables` also
builds for synthesis. `make tables` and the target below wrote identical
files.

| File            | SHA-256                                                          |
|-----------------|------------------------------------------------------------------|
| weight.mem      | 522cfb4ad34f338bf185b0bb1923f6be340411133acaed252cec836fe5cc22b1 |
| calibration.mem | 3f52bbad43ee5803b8c35375b46806811cff16e0bbb42a41e0782cb14972c191 |

The wire table and the pivot-group table of the later change
(tools/wire_table_stereo_extra2.csv, tools/pivot_groups_stereo_extra2.csv)
agree with the model geometry in every field (`make -C model test`, 48 of 48
checks passed).

### Command

```
make -C model efficiency-later
```

runs four rows of 1,000,000 tracks each with `--image stereo --extra-groups 2
--by-supercell 1`, two with a target (seeds 10 and 11) and two without (seeds
12 and 13), and prints the checksums of the tables first. It took 2 min 6 s on
one core. The same four rows were run by hand with `--extra-groups 0` for the
comparison below. The six rows of `make -C model efficiency` were also rerun on
this tree and gave the figures of the first table of this record in every row.

### Result

Both targets are met. The later-change figures are set against the 34-group
build, same seeds and tables, in the table below. The error is the binomial
standard error.

| Condition                    | Seed | 36 groups          | 34 groups          | Target | Ghosts per event, 36 / 34 |
|------------------------------|------|--------------------|--------------------|--------|---------------------------|
| clean                        | 10   | 0.99936 +- 0.00003 | 0.99939 +- 0.00002 | 0.98   | 0.086 / 0.091             |
| 5% of hits dropped           | 11   | 0.98074 +- 0.00014 | 0.98072 +- 0.00014 | 0.95   | 0.086 / 0.091             |
| background 0.002             | 12   | 0.97926 +- 0.00014 | 0.97963 +- 0.00014 |        | 0.101 / 0.109             |
| 1% dead wires, masked        | 13   | 0.99699 +- 0.00005 | 0.99792 +- 0.00005 |        | 0.089 / 0.091             |

```
image stereo extra_groups 2 seed 10 tracks 1000000 drop 0 background 0 dead 0 angle 30
window +-0 half ticks: 999361 of 1000000, efficiency 0.99936 +- 0.00003  (right occupancy)
target 0.980: met
image stereo extra_groups 2 seed 11 tracks 1000000 drop 0.05 background 0 dead 0 angle 30
window +-0 half ticks: 980744 of 1000000, efficiency 0.98074 +- 0.00014  (right occupancy)
target 0.950: met
```

No linker frame had a bad CRC or half bit in any row. The clean and dropped
figures of the two builds agree within one standard error. With background the
later change is 0.00037 lower, under two standard errors of the difference, and
below 0.98 in both builds for the reason given in the section above.

The dead-wire row differs by the wires that die, not by the geometry. The
1,000,000 tracks are drawn once with a single set of dead wires, and its losses
sit in the supercells that hold them: supercells 0 and 6 (0.99142 and 0.99116)
in the later change, supercell 4 (0.99041) with 34 groups, with every other
supercell above 0.998 in both.

The right occupancy by supercell of the target rows is listed below, summed
over the four superlayers. No supercell is below its target, and the
five-group and four-group supercells do not differ beyond their errors.

| Supercell | Groups   | Clean              | 5% dropped         |
|-----------|----------|--------------------|--------------------|
| 0         | 0 to 4   | 0.99936 +- 0.00007 | 0.98055 +- 0.00037 |
| 1         | 5 to 8   | 0.99933 +- 0.00008 | 0.98045 +- 0.00041 |
| 2         | 9 to 13  | 0.99930 +- 0.00007 | 0.98073 +- 0.00037 |
| 3         | 14 to 17 | 0.99937 +- 0.00008 | 0.98111 +- 0.00041 |
| 4         | 18 to 22 | 0.99941 +- 0.00007 | 0.98076 +- 0.00037 |
| 5         | 23 to 26 | 0.99927 +- 0.00008 | 0.98086 +- 0.00041 |
| 6         | 27 to 31 | 0.99949 +- 0.00006 | 0.98056 +- 0.00037 |
| 7         | 32 to 35 | 0.99933 +- 0.00008 | 0.98103 +- 0.00041 |

### Failing input

The target was run once on the first tables of this record, made with
`table_generator --home_share 0.5` into their own folder and passed as
`make -C model efficiency-later CHECK_TABLES=<folder>`. The clean row gave
0.97146 +- 0.00017, printed `target 0.980: MISSED`, and make stopped with
an error.

### Not checked

The figures come from the model alone, and no RTL run is part of this record.
The model lays out the 36 groups at the same pitch as the 34, so the figures
hold for a chamber whose new groups continue the cell rows of the superlayer.
The limits of the section above (drift model, angle range) apply unchanged.
