Final netlists: scan shift and BIST
===================================

Both simulations ran on sign-off's final netlists of the rebuilt layouts
(``build/tile/signoff_full/layout/final.v`` and ``build/top/signoff_full/layout/final.v``,
the record "Both levels rebuilt and signed off"), in four states from unknown with the
kit's cell models, as part of ``make -k checks`` on commit 241596e. The array-off
simulation has its own record.

Scan shift
----------

``make sim-scan`` shifts a pattern through every chain, first of the tile alone and then
of the whole array with the tile's netlist under each of the eight instances, for more
cycles than the run has scan flip-flops. Each chain must return its pattern, inverted or
not, after exactly its length::

    SCAN chain 0 length 7032 inverted 0 ok 1
    SCAN chain 3 length 7040 inverted 0 ok 1
    SCAN chain 6 length 1699 inverted 1 ok 1
    SCAN chain 7 length 97 inverted 1 ok 1
    SCAN done after 33456 cycles

=====  ==========  =============  ========  =========
level  chain       length         inverted  shifts
=====  ==========  =============  ========  =========
tile   0, 1, 2     879 each       yes       yes
tile   3           880            no        yes
top    0, 1, 2     7,032 each     no        yes
top    3           7,040          no        yes
top    4, 5        1,698 each     no        yes
top    6           1,699          yes       yes
top    7 (hclk)    97             yes       yes
=====  ==========  =============  ========  =========

Chain k of the top, for k from 0 to 3, is chain k of each of the eight tiles in turn
(8 x 879 = 7,032 and 8 x 880 = 7,040 flip-flops), passing a clamp between tiles. No scan flip-flop is off a
chain (``scan_flops_unchained 0``).

BIST
----

``make sim-bist`` starts March C- over AHB-Lite with the array off and reads the result
registers and every SRAM word afterwards. It runs on the RTL and on the top's final
netlist, each once with fault-free SRAM models and once with one cell stuck in one
SRAM's simulation model:

==============  ======================  ==========  =========  =======  ======
run             stuck cell              BIST_STATUS fail bits  cycles   misses
==============  ======================  ==========  =========  =======  ======
RTL, clear      none                    00000001    0x0        2,568    0
RTL, stuck      SRAM 2, word 77, bit    00000041    0x4        2,568    0
                93, at 1
netlist, clear  none                    00000001    0x0        2,568    0
netlist, stuck  SRAM 1, word 200, bit   00000021    0x2        2,568    0
                6, at 0
==============  ======================  ==========  =========  =======  ======

In every run IRQ_STATUS read the BIST_DONE cause alone, STATUS read MEM_VALID clear and
ACTIVE_DIRTY set, no transfer got an error, and every word read 0 except the stuck-at-1
cell in its run. From the final netlist's stuck run::

    STUCK bist_tb.dut.u_ctx_mem_1.u_macro word 200 bit 6 at 0
    BIST register BIST_STATUS 00000021
    BIST register IRQ_STATUS 00000040
    BIST words_read 1024
    BIST bus_errors 0

Not checked
-----------

- Scan: only shifting. No capture cycle, pattern set or fault coverage was run.
- BIST: only single stuck-at cells, and only with the array off. Address and coupling
  faults were not planted, and the SRAM is the testbench's model, since the kit's
  SRAM has no layout or netlist.
- The tiles in the BIST run are a stand-in whose outputs are 0.
