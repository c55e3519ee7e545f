Power by unit of release 1.1
============================

Run power-1.1 totals the power check of release 1.1's release run (runs part-b2 and top-b3, on
commit 8092d8d) by design unit, as the starting point of the power work for release 2.0. The
table is written by ``scripts/power_by_unit.py`` from the check's ``power/instances.tsv`` and
the run's own layout netlist (``make power-table`` does the same for the last sign-off run in
``build/``). Cells with a unit in their name go to it. Clock buffers, and buffers whose output
reaches only clock pins, are the clock network. Every other cell, mostly the repair buffers and
the logic that synthesis flattened, goes to the unit that owns most of the registers and
memories its output reaches. Of 32,191 such cells in the partition, 22 (under 0.1 uW) stay
unattributed. The class totals equal the check's own figures to the microwatt.

The window is the sustained pileup workload (337,330 to 370,367 ns), with all four engines on
four-pass fits back to back, at the typical corner.

Partition, 51.215 mW (mW)::

    unit               cells  internal  switching  leakage   total  share %  sequential  combinational  clock gate   macro  physical
    clock network       1290     4.665      4.694    0.001   9.359     18.3       0.000          9.359       0.000   0.000     0.000
    template memory A    613     6.399      0.086    0.001   6.486     12.7       0.000          0.133       0.000   6.353     0.000
    template memory B    337     6.363      0.035    0.000   6.399     12.5       0.000          0.045       0.000   6.354     0.000
    engine control      5675     2.929      1.048    0.001   3.979      7.8       2.990          0.967       0.022   0.000     0.000
    fit lane 0          3289     2.637      0.837    0.001   3.475      6.8       2.550          0.917       0.008   0.000     0.000
    fit lane 1          3123     2.641      0.780    0.001   3.422      6.7       2.572          0.843       0.007   0.000     0.000
    fit lane 2          3224     2.652      0.753    0.001   3.405      6.6       2.568          0.830       0.008   0.000     0.000
    fit lane 3          3182     2.634      0.755    0.001   3.390      6.6       2.548          0.834       0.007   0.000     0.000
    memory self-test    2326     3.302      0.085    0.001   3.388      6.6       3.330          0.058       0.000   0.000     0.000
    energy              5271     1.906      0.144    0.001   2.051      4.0       1.851          0.200       0.000   0.000     0.000
    walk unit           1360     1.529      0.010    0.000   1.540      3.0       1.530          0.009       0.000   0.000     0.000
    output FIFO         1197     1.380      0.002    0.000   1.382      2.7       1.379          0.003       0.000   0.000     0.000
    ring                1021     0.561      0.000    0.000   0.561      1.1       0.561          0.000       0.000   0.000     0.000
    select              2179     0.408      0.112    0.000   0.520      1.0       0.365          0.155       0.000   0.000     0.000
    window loader       1943     0.464      0.025    0.001   0.489      1.0       0.458          0.019       0.012   0.000     0.000
    configuration       3230     0.462      0.002    0.001   0.465      0.9       0.399          0.003       0.063   0.000     0.000
    template port        196     0.300      0.001    0.000   0.301      0.6       0.296          0.001       0.004   0.000     0.000
    window memory        330     0.292      0.001    0.000   0.293      0.6       0.000          0.002       0.000   0.292     0.000
    window input         358     0.194      0.001    0.000   0.195      0.4       0.192          0.001       0.002   0.000     0.000
    walk memory          141     0.084      0.000    0.000   0.084      0.2       0.000          0.001       0.000   0.084     0.000
    resets                 8     0.013      0.000    0.000   0.013      0.0       0.013          0.000       0.000   0.000     0.000
    ports                243     0.001      0.007    0.000   0.007      0.0       0.000          0.007       0.000   0.000     0.000
    spare cells          621     0.006      0.000    0.000   0.006      0.0       0.006          0.000       0.000   0.000     0.000
    physical cells     55932     0.000      0.000    0.004   0.004      0.0       0.000          0.000       0.000   0.000     0.004
    unattributed          22     0.000      0.000    0.000   0.000      0.0       0.000          0.000       0.000   0.000     0.000
    total              97111    41.819      9.379    0.016  51.215    100.0      23.609         14.387       0.132  13.082     0.004

Top, 9.694 mW of its own, plus four partitions at 51.215 mW each, 214.55 mW in all (mW)::

    unit                      cells  internal  switching  leakage  total  share %  sequential  combinational  clock gate  macro  physical
    clock network               293     1.261      1.650    0.000  2.911     30.0       0.000          2.911       0.000  0.000     0.000
    merger                     2524     2.621      0.013    0.001  2.634     27.2       2.620          0.014       0.000  0.000     0.000
    result FIFO                1937     2.273      0.026    0.001  2.300     23.7       2.282          0.018       0.000  0.000     0.000
    memory self-test            656     0.827      0.001    0.000  0.829      8.5       0.828          0.001       0.000  0.000     0.000
    ring node                   986     0.560      0.000    0.000  0.560      5.8       0.560          0.000       0.000  0.000     0.000
    registers                   180     0.357      0.000    0.000  0.357      3.7       0.357          0.000       0.000  0.000     0.000
    result buffer memory        397     0.036      0.005    0.000  0.042      0.4       0.000          0.007       0.000  0.034     0.000
    resets and synchronizers      9     0.025      0.000    0.000  0.025      0.3       0.025          0.000       0.000  0.000     0.000
    TAP                         268     0.025      0.000    0.000  0.025      0.3       0.025          0.000       0.000  0.000     0.000
    physical cells            14448     0.000      0.000    0.008  0.008      0.1       0.000          0.000       0.000  0.000     0.008
    ports                       144     0.000      0.002    0.000  0.003      0.0       0.000          0.003       0.000  0.000     0.000
    spare cells                 779     0.000      0.000    0.000  0.000      0.0       0.000          0.000       0.000  0.000     0.000
    partitions                  513     0.000      0.000    0.000  0.000      0.0       0.000          0.000       0.000  0.000     0.000
    unattributed                  2     0.000      0.000    0.000  0.000      0.0       0.000          0.000       0.000  0.000     0.000
    total                     23136     7.986      1.697    0.010  9.694    100.0       6.698          2.954       0.000  0.034     0.008

An ungated register costs about 5 uW at 128 MHz whether its data changes or not, nearly all of it
at its clock pin. The memory self-test engines, the walk unit and the output FIFO show it
plainly: their switching power is near zero, and they are idle for most of the window.

The largest items and their causes
----------------------------------

The five largest items, and the sixth, which a change also takes, in order of power:

=============================  ======  =========================================================
item                           mW      cause, and what a change should save
=============================  ======  =========================================================
fit lanes (four)               13.7    Busy through the whole window. The kept template points
                                       are already gated, and the multipliers' products are used
                                       in every cycle of a pass, so nothing here is taken.
template memories A and B      12.7    Every engine read enables both macros (72% of cycles at
                                       68.9 pJ a read), but each read's word is used from one of
                                       them only: phases 0 to 3 are in ``u_tpl_a`` and 4 to 7 in
                                       ``u_tpl_b``. Enabling only the macro in use should save
                                       half, 6.3 mW.
clock network                  9.4     1,290 buffers, most of them driving registers that load
                                       in every cycle. Each gate below saves its share of leaves.
engine control                 4.0     The pass sequencer, targets, samples and the template
                                       pin and hold registers, busy through the whole window and
                                       gated where they hold data. Nothing is taken.
memory self-test (four)        3.4     580 registers clocked in every cycle with no self-test
                                       running; ``dout_q`` even follows the macros' outputs on
                                       every template read. Gating them should save 3.2 mW.
walk unit and output FIFO      2.9     577 registers loaded or shifted in every cycle, used for
                                       one result in about 184 cycles. Gating them by their load
                                       conditions should save 2.3 mW.
=============================  ======  =========================================================

The energy unit (2.1 mW) is in the same position as the lanes: its registers work through the
whole window. At the top, the merger and the result FIFO hold 4.9 mW
in the same way as the partition's walk unit, but the block's goal follows from the partitions'
savings, so the top changes only through the shared self-test engine (0.8 mW).

The changes P1 to P4 and their review are in the specification, section Release 2.0 power
plan, and in the design review, cases E1 to E10. Their measured savings are in the run record of
the release 2.0 layout.
