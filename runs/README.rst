Runs
====

One line a run that decided something. Slack in ps at SS unless named, from
the flow's own extraction for layout stages and from sign-off where the
record says so. Each record gives the paths, the diagnosis and the fix.

Area is the standard-cell area and then the die area, in um2. At synthesis
the cells' area is the Liberty figure without the macros, and the die is
the outline that the run set. The closure figures are sign-off's, as
``signoff.csv`` holds them. A run whose record gives no area says so.

======================  =========  ==============  =========  =====  =============  ==========  =====  ==============  ===============  ==============================
run                     level      stage reached   WNS        TNS    hold WNS (FF)  overflow    DRC    cells           area (um2)       record
======================  =========  ==============  =========  =====  =============  ==========  =====  ==============  ===============  ==============================
first synthesis         bank       synthesis       met (est)  0      not run        n/a         n/a    3,591           626 / 12,494     flow_first_synthesis.rst
first synthesis         front end  synthesis       met (est)  0      not run        n/a         n/a    28,885          4,483 / 14,145   flow_first_synthesis.rst
first synthesis         top        synthesis       met (est)  0      not run        n/a         n/a    10,348          1,812 / 97,640   flow_first_synthesis.rst
placement               bank       placement       +207.5     0      not run        n/a         n/a    3,698           not recorded     flow_placement.rst
placement               front end  placement       +37.0      0      not run        n/a         n/a    placed          not recorded     flow_placement.rst
placement               top        placement       +81.9      0      not run        n/a         n/a    23,469          not recorded     flow_placement.rst
partition routing       bank       GDS             +127.6     0      +0.2           0           0      4,555           not recorded     flow_partition_routing.rst
partition routing       front end  GDS             +34.4      0      +1.2           2 edges     0      35,726          not recorded     flow_partition_routing.rst
top clock tree          top        global route    -66        n/a    n/a            92,987      n/a    placed          not recorded     flow_top_clock_tree.rst
target checks           both       checks          +72.1 (b)  0      +0.7 (b)       n/a         n/a    n/a             not recorded     targets_partitions.rst
scan shift              flat       simulation      n/a        n/a    n/a            n/a         n/a    19,642 flops    n/a              scan_shift.rst
top routing, sign-off   bank       sign-off        +99.8      0      +0.4           0           146    5,499 placed    not recorded     flow_top_routing.rst
top routing, sign-off   front end  sign-off        +54.5      0      +1.5           0           0      36,600 placed   not recorded     flow_top_routing.rst
top routing, sign-off   top        sign-off        +30.0      0      +1.8           7 tracks    192    routed          not recorded     flow_top_routing.rst
closure, sign-off       bank       sign-off        +99.8      0      +0.4           0           0      5,499 placed    924 / 12,494     flow_closure.rst
closure, sign-off       front end  sign-off        +53.9      0      +0.3           0           0      35,838 placed   5,875 / 14,145   flow_closure.rst
closure, sign-off       top        sign-off        +47.5      0      +8.1           0           0      22,412 placed   3,139 / 102,743  flow_closure.rst
closure, flat timing    flat       flat timing     +38.6      0      +1.8           n/a         n/a    n/a             n/a              flow_closure.rst
ECO, sign-off           bank       part sign-off   +99.8      0      +0.9           none new    0      5,505 placed    not recorded     flow_eco.rst
ECO, sign-off           front end  part sign-off   +53.9      0      +1.4           none new    0      35,987 placed   not recorded     flow_eco.rst
outline, turned bank    bank       detailed route  +181 (pl)  0      not run        n/a         2,215  6,062           960 / 12,633     flow_outline.rst
budgets A, top          top        GDS             +18.3      0      +3.9           0           0      routed          not recorded     flow_budgets.rst
budgets F, top          top        GDS             +37.9      0      +10.4          0           0      routed          not recorded     flow_budgets.rst
mutant survivors        top, fe    sign-off        n/a        n/a    n/a            n/a         n/a    n/a             n/a              mutants.rst
two columns B3          bank       sign-off        +69.7      0      +5.2           0           0      3,585           924 / 12,509     flow_two_columns.rst
two columns T1          top        global route    -239 (pl)  n/a    n/a            537,567     n/a    placed          not recorded     flow_two_columns.rst
two columns T6          top        global route    +4.2       0      +9.0           524         n/a    placed          not recorded     flow_two_columns.rst
two columns T8          top        GDS             +19.0      0      +10.1          26          0      routed          not recorded     flow_two_columns.rst
two columns T12         top        part sign-off   +20.1      0      +10.1          54          0      routed          not recorded     flow_two_columns.rst
two columns T17         top        part sign-off   +29.4      0      +14.4          n/a         0      routed          not recorded     flow_two_columns.rst
release 1.1, sign-off   bank       sign-off        +72.5      0      +7.0           0           0      3,586           935 / 12,509     release_1_1.rst
release 1.1, sign-off   front end  sign-off        +58.8      0      +5.1           0           0      29,370          5,881 / 14,145   release_1_1.rst
release 1.1, sign-off   top        sign-off        +39.6      0      +1.7           0           0      21,819 placed   3,343 / 82,217   release_1_1.rst
release 1.1, flat       flat       flat timing     +6.1       0      +6.9           n/a         n/a    n/a             n/a              release_1_1.rst
clock balance C1        top        GDS             +38.5      0      +14.3          0           0      21,410 placed   3,301 / 82,217   flow_clock_balance.rst
clock balance C2        top        GDS             +38.8      0      +13.6          0           0      21,405 placed   3,311 / 82,217   flow_clock_balance.rst
clock balance C3        top        detailed route  n/a        n/a    n/a            0           69     routed          not recorded     flow_clock_balance.rst
clock balance C4        top        global route    n/a        n/a    n/a            GRT-0116    n/a    placed          not recorded     flow_clock_balance.rst
release 1.2, sign-off   bank       sign-off        +72.5      0      +7.0           0           0      3,586           935 / 12,509     release_1_2.rst
release 1.2, sign-off   front end  sign-off        +58.8      0      +5.1           0           0      29,370          5,881 / 14,145   release_1_2.rst
release 1.2, sign-off   top        sign-off        +42.8      0      +7.7           0           0      21,405 placed   3,400 / 82,217   release_1_2.rst
release 1.2, flat       flat       flat timing     +43.4      0      +6.9           n/a         n/a    n/a             n/a              release_1_2.rst
hold recovery H2        flat       flat timing     +44.0      0      +6.9           n/a         n/a    19,293 (top)    3,274 / 82,217   flow_hold_recovery.rst
hold recovery H4        flat       flat timing     +32.3      0      +6.9           n/a         n/a    18,886 (top)    3,238 / 82,217   flow_hold_recovery.rst
hold recovery H5        flat       flat timing     +43.0      0      +6.9           n/a         n/a    18,851 (top)    3,237 / 82,217   flow_hold_recovery.rst
release 1.3, sign-off   bank       sign-off        +72.5      0      +7.0           0           0      3,586           935 / 12,509     release_1_3.rst
release 1.3, sign-off   front end  sign-off        +58.8      0      +5.1           0           0      29,370          5,881 / 14,145   release_1_3.rst
release 1.3, sign-off   top        sign-off        +48.6      0      +11.5          0           0      18,851 placed   3,237 / 82,217   release_1_3.rst
release 1.3, flat       flat       flat timing     +43.0      0      +6.9           n/a         n/a    n/a             n/a              release_1_3.rst
hand-off in OpenSTA     all        port timing     n/a        n/a    n/a            n/a         n/a    n/a             n/a              handoff_opensta.rst
spare cells             all        GDS             n/a        n/a    n/a            0           0      2,016 spares    see record       flow_spares.rst
release 1.4, sign-off   bank       sign-off        +92.1      0      +4.9           0           0      5,920 routed    955 / 12,509     release_1_4.rst
release 1.4, sign-off   front end  sign-off        +76.2      0      +5.3           0           0      36,966 routed   5,987 / 14,145   release_1_4.rst
release 1.4, sign-off   top        sign-off        +49.9      0      +9.5           0           0      19,351 routed   3,306 / 82,217   release_1_4.rst
release 1.4, flat       flat       flat timing     +55.2      0      +6.2           n/a         n/a    n/a             n/a              release_1_4.rst
revision 2, spares      top        sign-off        +44.7      0      +9.5           0           0      32 spares used  3,306 / 82,217   flow_spare_change.rst
release 1.5, flat       flat       flat timing     +53.4      0      +6.2           n/a         n/a    n/a             n/a              release_1_5.rst
port buffers, sign-off  bank       sign-off        +71.2      0      +3.6           0           0      5,902 routed    968 / 12,509     flow_port_buffers.rst
port buffers, sign-off  front end  sign-off        +49.2      0      +5.6           0           0      36,659 routed   5,967 / 14,145   flow_port_buffers.rst
port buffers            top        GDS             +47.2      0      +15.0          226 tracks  0      19,234 routed   3,303 / 82,217   flow_port_buffers.rst
release 1.5.1, flat     flat       flat timing     +53.4      0      +6.2           n/a         n/a    n/a             n/a              release_1_5_1.rst
release 2.0 sources     top        detailed route  +97 (pl)   0      not run        168         47     routed          not recorded     release_2_0_sources.rst
fill hold 1             top        clock tree      n/a        n/a    -33.2 (L2)     n/a         n/a    placed          not recorded     flow_fill_hold.rst
fill hold 2             top        GDS             +43.9      0      +15.0          0           0      routed          not recorded     flow_fill_hold.rst
fill hold 3             top        part sign-off   +53.1      0      +12.7          0           0      18,689 routed   3,237 / 82,217   flow_fill_hold.rst
fill hold 3, flat       flat       flat timing     +61.8      0      +6.2           n/a         n/a    n/a             n/a              flow_fill_hold.rst
release 2.0, trial 4    flat       flat timing     +36.6      0      +7.1           n/a         n/a    n/a             n/a              release_2_0_integration.rst
release 2.0, trial 5    flat       flat timing     +37.3      0      +7.1           n/a         n/a    n/a             n/a              release_2_0_integration.rst
release 2.0, sign-off   bank       sign-off        +67.3      0      +5.1           0           0      5,894 placed    960 / 12,509     release_2_0.rst
release 2.0, sign-off   front end  sign-off        +52.1      0      +4.0           0           0      36,697 placed   5,963 / 14,145   release_2_0.rst
release 2.0, sign-off   top        sign-off        +50.0      0      +12.9          0           0      18,547 placed   3,238 / 82,217   release_2_0.rst
release 2.0, flat       flat       flat timing     +41.4      0      +7.1           n/a         n/a    n/a             n/a              release_2_0.rst
======================  =========  ==============  =========  =====  =============  ==========  =====  ==============  ===============  ==============================

The top's clock-tree run failed at global routing, because the placer had
put the top's logic west of the narrowed banks, and the next run blocked that
region and moved the logic into the strips and channels. ``signoff.csv``
holds the main figures of the last whole sign-off runs, written by the
sign-off command itself (``--record``), and ``targets.csv`` those of the project's own
target checks, written by the checks themselves.
