diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -1015,6 +1015,13 @@
      - RO
      - 0
      - [15:0] strike bits of elements 47 to 32
+   * - 0x058
+     - ECC_ADDR
+     - RO
+     - 0
+     - [7:0] word, [9:8] SRAM, [16] VALID, [17] OVERRUN (``wight_array_w64``
+       from release 1.2, see `ECC_ADDR`_; 0x058 is unmapped in
+       ``wight_array``)
    * - 0x060
      - MEM_ADDR
      - RW
@@ -1061,6 +1068,9 @@
 saturate at 0xFFFF_FFFF. COUNTERS_CLEAR sets them to the number of events in
 the same cycle, so no event is lost to a clear.
 
+In ``wight_array_w64`` from release 1.2, COUNTERS_CLEAR also clears ECC_ADDR,
+which then takes an uncorrectable word reported in the cycle of the clear.
+
 HSTATUS
 ~~~~~~~
 
@@ -1171,7 +1181,8 @@
      - restart the LOAD state's load after an uncorrectable word
    * - 8
      - COUNTERS_CLEAR
-     - clear DROPPED, BROKEN, SUSPECT, ECC_CORR and ECC_UNCORR
+     - clear DROPPED, BROKEN, SUSPECT, ECC_CORR and ECC_UNCORR, and
+       ECC_ADDR in ``wight_array_w64`` from release 1.2
    * - 18:16
      - ctx
      - context for SWITCH and LOAD
@@ -1495,6 +1506,26 @@
      - the bit stays set
    * - COUNTERS_CLEAR and an increment
      - the counter ends at the increment
+   * - two or more SRAMs report an uncorrectable word in one cycle, ECC_ADDR
+       VALID at 0 (``wight_array_w64`` from release 1.2, as for the rows
+       below)
+     - ECC_ADDR takes the lowest SRAM number and its word, and sets VALID and
+       OVERRUN
+   * - COUNTERS_CLEAR and one report in the same cycle
+     - ECC_ADDR takes the report's location with VALID 1 and OVERRUN 0, as
+       though it had been empty. ECC_UNCORR likewise ends at 1.
+   * - COUNTERS_CLEAR and two or more reports in the same cycle
+     - ECC_ADDR takes the lowest SRAM with VALID 1 and OVERRUN 1
+   * - a report in the cycle before COUNTERS_CLEAR
+     - cleared with ECC_ADDR, as ECC_UNCORR does not count it either
+   * - a report of the captured word itself, VALID at 1
+     - ECC_ADDR is unchanged, and OVERRUN stays as it was
+   * - a report of any other location, VALID at 1
+     - OVERRUN is set and the location stays
+   * - an AHB read of ECC_ADDR and a report in the same cycle
+     - the read returns the value from before the report
+   * - a core reset and a report in the same cycle
+     - the reset wins and ECC_ADDR reads 0 once the core is ready again
    * - a set and a clear of one dirty flag
      - the flag stays set
    * - THRESHOLD, CTRL or IRQ_ENABLE written while events occur
@@ -1618,6 +1649,57 @@
 example, MEM_DATA2 bit 29 (word bit 93) of SRAM 2 is bit 29 of
 ``u_ctx_mem_2.u_half_hi``, which is half 5.
 
+ECC_ADDR
+--------
+
+Release 1.2 of ``wight_array_w64`` adds ECC_ADDR at 0x058, which holds the
+location of the first uncorrectable context word found since the last core
+reset or COUNTERS_CLEAR. It is read through the AHB bridge like the other
+``clk_core`` registers. Writes end OKAY and change nothing.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 15 85
+
+   * - bits
+     - contents
+   * - 7:0
+     - word address of the captured word in its SRAM
+   * - 9:8
+     - SRAM (context memory) number
+   * - 16
+     - VALID: a location is captured
+   * - 17
+     - OVERRUN: an uncorrectable word at another location was found while
+       VALID was 1, or with the capture in the same cycle
+   * - 15:10, 31:18
+     - 0
+
+Bits 9:0 have the layout of MEM_ADDR, so software can write them to MEM_ADDR
+and read the word back with MEM_CMD.
+
+A load, a strike reload, a background rewrite or a scrub that finds an
+uncorrectable word reports it once, in the cycle after its check. The
+ECC_UNCORR interrupt cause takes the report on the ``clk_core`` edge that ends
+that cycle. ECC_ADDR registers the report together with a COUNTERS_CLEAR of the
+same cycle and acts on both one edge later, on the edge at which ECC_UNCORR
+counts the report. Its clear therefore comes one edge after the counters',
+which no AHB access can tell apart, since each takes several ``clk_core``
+cycles through the bridge. With VALID at 0, ECC_ADDR takes the word's SRAM and word address and sets VALID. With VALID
+at 1, a report of any other location sets OVERRUN and leaves the location as it
+is, and a report of the captured word itself changes nothing, although
+ECC_UNCORR counts it again. A rewrite that skips a bad word meets it again on
+its next pass, so without this rule OVERRUN would be set a few hundred cycles
+after almost every capture.
+
+Reads through MEM_CMD, with ECC or raw, and BIST report nothing. A core reset
+clears ECC_ADDR, and an AHB reset alone leaves it as it is. The contention
+rules are in `Registers and counters`_.
+
+For example, a scrub finds word 0x2A of SRAM 1 uncorrectable while ECC_ADDR
+is 0. ECC_ADDR then reads 0x0001_012A. A rewrite that finds word 0x05 of
+SRAM 3 uncorrectable later makes it 0x0003_012A, and a COUNTERS_CLEAR makes it 0.
+
 BIST_STATUS
 -----------
 
