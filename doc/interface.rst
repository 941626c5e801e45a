Aalenian-FLU interface
======================

This document gives everything that can be seen at the ports of ``flu_top`` and of the partition ``flu_pipe``, and every
register behind the AXI4-Lite slave. It is complete enough to verify the block from. The reasons behind the choices are in
the plan (``doc/plan.rst``).

Bit fields are written ``[msb:lsb]``. All ports are synchronous to ``clk`` unless the table says ``clk_cfg``.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz. ``clk_cfg`` is made inside the block by dividing ``clk`` by two, so its rising edges fall on every
second rising edge of ``clk``. The output ``cfg_phase`` is high in each ``clk`` cycle that ends on a ``clk_cfg`` rising edge.
The chip's AXI4-Lite master must launch and sample only on those edges (see `Configuration port`_).

Cycle numbering
~~~~~~~~~~~~~~~

``clk`` cycles are grouped in pairs. The first cycle of a pair is its *lookup slot* and the second its *update slot*. The
block starts counting pairs in the first ``clk`` cycle after its internal reset ends, so that cycle is a lookup slot.
Pair numbers count from 0 at that cycle. A lookup accepted in pair *n* reads the tables in pair *n + 1*, after every
table write of pair *n* and before every table write of pair *n + 1* (see `Ordering rules`_).

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - block clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - block reset, synchronous, active low (see `Resets`_)
   * - ``cfg_rst_n``
     - in
     - 1
     - configuration-domain reset, synchronous to ``clk_cfg``, active low
   * - ``cfg_phase``
     - out
     - 1
     - high in each ``clk`` cycle that ends on a ``clk_cfg`` rising edge; low from the cycle after the edge that
       samples ``rst_n`` low, and over the first ``clk_cfg`` edge after the block reset (see `Resets`_)
   * - ``req<p>_valid``
     - in
     - 1
     - request for pipe *p* (*p* = 0 to 3)
   * - ``req<p>_ready``
     - out
     - 1
     - pipe *p* takes the request at this edge; high at most in lookup slots
   * - ``req<p>_data``
     - in
     - 128
     - request fields (see `Request`_)
   * - ``res<p>_valid``
     - out
     - 1
     - result of pipe *p*, exactly 10 cycles after the edge that took its request
   * - ``res<p>_data``
     - out
     - 64
     - result fields (see `Result`_)
   * - ``exq_valid``
     - out
     - 1
     - exception record available
   * - ``exq_ready``
     - in
     - 1
     - the consumer takes the record at this edge
   * - ``exq_data``
     - out
     - 128
     - exception record (see `Exception record`_)
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - AXI4-Lite slave on ``clk_cfg``, 16-bit address, 32-bit data (see `Configuration port`_)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional operation. It changes within 500 ps after a rising ``clk`` edge and at
       least 9.5 ns before the next one, so the tester leaves nine idle cycles around each change
   * - ``test_mode``
     - in
     - 1
     - selects ``clk`` as ``clk_cfg`` for scan; 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

The AXI4-Lite ports are ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``, ``s_axi_awprot[2:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``, ``s_axi_arprot[2:0]``,
``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``.

Pin order
---------

Every signal pin of ``flu_top`` is placed on the south or the north edge of the die, and the west and east edges have
none. The tables list the port groups of each edge in order from west to east. Within a group the ports follow in the
order given, and a bus runs from bit 0 in the west to its highest bit in the east. ``make pin-order`` compares the
routed layout with these tables and writes every pin's layer and position to ``build/checks/pin_order_flu_top.txt``.

South edge
~~~~~~~~~~

The south edge carries the wide interfaces in the parser's order. Each pipe's pins lie directly under the partition's
own pins.

.. list-table::
   :header-rows: 1
   :widths: 20 60 8 12

   * - group
     - ports
     - pins
     - layer
   * - pipe 0 request
     - ``req0_valid``, ``req0_ready``, ``req0_data[127:0]``
     - 130
     - M5
   * - pipe 0 result
     - ``res0_valid``, ``res0_data[63:0]``
     - 65
     - M5
   * - pipe 1 request
     - ``req1_valid``, ``req1_ready``, ``req1_data[127:0]``
     - 130
     - M5
   * - pipe 1 result
     - ``res1_valid``, ``res1_data[63:0]``
     - 65
     - M5
   * - pipe 2 request
     - ``req2_valid``, ``req2_ready``, ``req2_data[127:0]``
     - 130
     - M5
   * - pipe 2 result
     - ``res2_valid``, ``res2_data[63:0]``
     - 65
     - M5
   * - pipe 3 request
     - ``req3_valid``, ``req3_ready``, ``req3_data[127:0]``
     - 130
     - M5
   * - pipe 3 result
     - ``res3_valid``, ``res3_data[63:0]``
     - 65
     - M5
   * - exception queue
     - ``exq_valid``, ``exq_ready``, ``exq_data[127:0]``
     - 130
     - M5

North edge
~~~~~~~~~~

``clk`` is at the middle of the north edge, with the AXI4-Lite write channels to its west and the read channels to its
east. The scan ports of each pipe's four chains lie over the west quarter of that pipe's partition.

.. list-table::
   :header-rows: 1
   :widths: 20 60 8 12

   * - group
     - ports
     - pins
     - layer
   * - pipe 0 scan chains
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]``, ``scan_in[2]``, ``scan_out[2]``,
       ``scan_in[3]``, ``scan_out[3]``
     - 8
     - M5
   * - pipe 1 scan chains
     - ``scan_in[4]``, ``scan_out[4]``, ``scan_in[5]``, ``scan_out[5]``, ``scan_in[6]``, ``scan_out[6]``,
       ``scan_in[7]``, ``scan_out[7]``
     - 8
     - M5
   * - resets and phase
     - ``rst_n``, ``cfg_rst_n``, ``cfg_phase``
     - 3
     - M5
   * - AXI4-Lite write
     - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``, ``s_axi_awprot[2:0]``, ``s_axi_wvalid``,
       ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
       ``s_axi_bresp[1:0]``
     - 63
     - M5
   * - clock
     - ``clk``
     - 1
     - M5
   * - AXI4-Lite read
     - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``, ``s_axi_arprot[2:0]``, ``s_axi_rvalid``,
       ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - 57
     - M5
   * - scan controls
     - ``scan_en``, ``test_mode``
     - 2
     - M5
   * - pipe 2 scan chains
     - ``scan_in[8]``, ``scan_out[8]``, ``scan_in[9]``, ``scan_out[9]``, ``scan_in[10]``, ``scan_out[10]``,
       ``scan_in[11]``, ``scan_out[11]``
     - 8
     - M5
   * - pipe 3 scan chains
     - ``scan_in[12]``, ``scan_out[12]``, ``scan_in[13]``, ``scan_out[13]``, ``scan_in[14]``, ``scan_out[14]``,
       ``scan_in[15]``, ``scan_out[15]``
     - 8
     - M5

The supply pins ``VDD`` and ``VSS`` are not edge pins. They are the M9 straps of the top's grid (see
``doc/integration.rst``).

Partition ports
---------------

``flu_pipe`` has one parameter, ``WAYS`` (4). Its south edge holds ``req_*`` and ``res_*``, with the same meaning as the
top's ``req<p>_*`` and ``res<p>_*``. Every other port is on its north edge.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock; the block reset (the top's ``rst_n``), sampled by the pipe's own register at the same edge as the top's
   * - ``req_valid``, ``req_ready``, ``req_data``
     - in, out, in
     - 1, 1, 128
     - request
   * - ``res_valid``, ``res_data``
     - out
     - 1, 64
     - result
   * - ``upd_valid``
     - in
     - 1
     - update command present; sampled at the end of each lookup slot
   * - ``upd_op``
     - in
     - 3
     - 1 write match, 2 write action, 3 write hash secret, 4 read match, 5 read action
   * - ``upd_way``
     - in
     - 2
     - way of a match access or hash secret
   * - ``upd_index``
     - in
     - 9
     - table index (bank = bit 8, row = bits 7:0)
   * - ``upd_data``
     - in
     - 128
     - match entry, action entry in bits 63:0, or hash secret in bits 103:0
   * - ``upd_rvalid``
     - out
     - 1
     - read data of the last read command, one cycle
   * - ``upd_rdata``
     - out
     - 128
     - read entry: corrected data bits 119:0 and the stored check bits 127:120; action entry in bits 63:0
   * - ``upd_rerr``
     - out
     - 2
     - bit 0 corrected single-bit error, bit 1 uncorrectable error (match reads only)
   * - ``miss_valid``
     - out
     - 1
     - a lookup missed, one cycle
   * - ``miss_key``
     - out
     - 96
     - its key
   * - ``miss_pkey``
     - out
     - 16
     - its P_Key
   * - ``miss_index``
     - out
     - 36
     - the lookup's index in way *w* at bits ``9w+8:9w``; valid with ``miss_valid`` or any ``err_*`` bit
   * - ``miss_occupied``
     - out
     - 4
     - per way, the row read was valid or uncorrectable
   * - ``miss_uncorr``
     - out
     - 1
     - some way read an uncorrectable row
   * - ``hit_valid``
     - out
     - 1
     - a lookup hit, one cycle
   * - ``hit_way``, ``hit_index``, ``hit_sticky``
     - out
     - 2, 9, 1
     - the winning way, its index and its sticky bit
   * - ``err_corr``, ``err_uncorr``
     - out
     - 4, 4
     - per way, the lookup's row had a corrected or an uncorrectable error; valid with the reports
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains

The reports (``miss_*``, ``hit_*``, ``err_*``) of a lookup that read the tables in pair *n* are valid for one cycle, in
the update slot of pair *n + 3*. That cycle begins ``REPORT_DELAY`` (6) edges after the edge at which the match macros
sampled the lookup's address. ``miss_valid`` and ``hit_valid`` are never high together.

The pipe samples ``upd_*`` at the end of every lookup slot. A write is made in the macros at the end of the update slot
that follows, so it is a table write of that pair. A read is made at the same edge, and its data leaves on ``upd_rdata``
with ``upd_rvalid`` a fixed number of cycles later (the same number for every read).

Field layouts
-------------

Request
~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - VF
   * - 39:8
     - outer IPv4 source address
   * - 71:40
     - outer IPv4 destination address
   * - 95:72
     - BTH destination QP
   * - 111:96
     - P_Key
   * - 127:112
     - packet tag

The key is bits 95:0 of the request.

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - packet tag, copied from the request
   * - 16
     - hit
   * - 17
     - duplicate: two or more ways matched, and the lowest way won
   * - 18
     - corrected: a single-bit error was corrected in a row that the lookup read
   * - 19
     - uncorrectable: a row that the lookup read held an uncorrectable error
   * - 23:20
     - action flags
   * - 47:24
     - tenant VNI
   * - 63:48
     - VXLAN encap index

On a miss, bits 63:20 are zero.

Match entry
~~~~~~~~~~~

A match entry is a 128-bit word: 120 data bits and 8 check bits of an extended Hamming (128,120) code, which corrects one
bit and detects two.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 95:0
     - key (same layout as request bits 95:0)
   * - 104:96
     - action pointer
   * - 105
     - valid
   * - 106
     - sticky (the entry never ages)
   * - 119:107
     - zero
   * - 127:120
     - check bits

Data bit *j* (0 to 119) is given the code position *h(j)*, the *j*-th integer from 3 upwards that is not a power of two
(so *h(0)* = 3, *h(1)* = 5, *h(2)* = 6, *h(3)* = 7, *h(4)* = 9, and *h(119)* = 127). Check bit *i* (0 to 6) is the XOR of
every data bit *j* whose *h(j)* has bit *i* set. Check bit 7 is the XOR of all 120 data bits and check bits 0 to 6, so
every valid word has even parity. An all-zero word is a valid empty entry.

The decoder forms the syndrome *s* (seven bits, the stored check bits 0 to 6 XOR the ones computed from the stored data)
and the parity *p* of all 128 stored bits.

.. list-table::
   :header-rows: 1

   * - *s*
     - *p*
     - outcome
   * - 0
     - 0
     - no error
   * - any
     - 1
     - single-bit error: corrected (data bit *j* with *h(j)* = *s* is inverted; *s* = 0 or a power of two marks a check
       bit, and the data is used as stored)
   * - not 0
     - 0
     - uncorrectable error

A row with an uncorrectable error never matches, counts as occupied, and blocks insertion of the missing key (see
`Errors`_).

Hash
~~~~

Each way *w* has a 104-bit hash secret *S*\ :sub:`w`. Bit *b* (0 to 8) of way *w*'s index is the XOR over *i* from 0 to
95 of ``key[i] & S_w[i + b]``. This is a Toeplitz hash of the key read from its most significant bit, with the secret's
window sliding one bit per key bit. The row read in way *w* is ``index[7:0]`` of bank ``index[8]``.

Action entry
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 23:0
     - tenant VNI
   * - 39:24
     - VXLAN encap index
   * - 43:40
     - action flags
   * - 63:44
     - stored, not used by the lookup

Default action entry
~~~~~~~~~~~~~~~~~~~~

The default table holds one 32-bit row for each VF. Bits 8:0 are the action pointer given to hardware-inserted entries of
that VF. Bits 31:9 are stored and not used.

Exception record
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 95:0
     - key
   * - 111:96
     - P_Key
   * - 113:112
     - pipe that reported the miss
   * - 115:114
     - reason: 0 means that no way was free
   * - 127:116
     - zero

Configuration port
------------------

The AXI4-Lite slave runs on ``clk_cfg``. The master must launch and sample only on ``clk`` edges that end a cycle in
which ``cfg_phase`` is high. The slave takes a write when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high, with
``s_axi_awready`` and ``s_axi_wready`` high together for one cycle, and holds ``s_axi_bvalid`` until ``s_axi_bready``.
It takes a read when ``s_axi_arvalid`` is high and no read response is waiting, and holds ``s_axi_rvalid`` until
``s_axi_rready``. One write and one read can be in progress at once. ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are high whenever the slave can take that channel, and the address and data of a write can arrive in
either order. The register write is made one ``clk_cfg`` cycle after both are held, with ``s_axi_bvalid``.
``s_axi_rvalid`` rises at the ``clk_cfg`` edge after the one that takes the read address. Byte strobes are honoured on
read-write registers and ignored on ``COMMAND``. Every response is OKAY. Unmapped addresses read as zero and ignore writes.
``s_axi_awprot`` and ``s_axi_arprot`` are ignored.

Either reset also resets the chip's AXI4-Lite master interface: a transaction in progress when ``rst_n`` or
``cfg_rst_n`` is asserted is lost on both sides, and the master must start afresh after the reset. A write whose
``s_axi_bvalid`` has risen has been made, and a ``COMMAND`` write made then runs its command.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x464C5501
   * - 0x004
     - ``CONTROL``
     - RW
     - bit 0 insertion enable, bit 1 aging enable; both reset to 0. Clearing bit 1 stops the scanner at once, and
       deletes already waiting may still be made.
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 initialization done, bit 1 command busy
   * - 0x00C
     - ``COMMAND``
     - WO
     - a write starts a command: bits 3:0 opcode, 5:4 way, 7:6 pipe (reads), 16:8 index (a VF in bits 15:8 for the
       default table, bit 16 ignored). Ignored while a command is busy, and for opcodes 0 and 10 to 15. A command
       written before ``STATUS`` bit 0 is set starts when initialization ends. Reads as zero.
   * - 0x010
     - ``COMMAND_STATUS``
     - RO
     - bit 0 busy, bit 1 done, bit 2 conditional write refused, bit 3 corrected error on the read, bit 4 uncorrectable
       error on the read. Bits 1 to 4 clear when a command starts.
   * - 0x020 to 0x02C
     - ``WDATA0`` to ``WDATA3``
     - RW
     - 128-bit staging word, bits 31:0 in ``WDATA0``
   * - 0x030 to 0x03C
     - ``RDATA0`` to ``RDATA3``
     - RO
     - 128-bit result of the last read command; words that a read does not return keep their value. Undefined after
       ``rst_n`` until a read returns them.
   * - 0x040
     - ``AGE_LIMIT``
     - RW
     - bits 7:0, age in epochs at which an idle entry is deleted (1 to 254; 0 acts as 1, 255 as 254); reset 254. The
       delete queue takes at most four entries of a stamp word at a time, and an entry that finds it full is found
       again on the next sweep (at 254, in the next epoch), so its deletion is late by as many sweeps as the queue needs
       for the entries ahead of it
   * - 0x044
     - ``EPOCH_PERIOD``
     - RW
     - bits 15:0, scanner sweeps per epoch (0 acts as 1); reset 1. A new value applies at the end of the current
       sweep, counting the sweeps already made in the epoch.
   * - 0x048
     - ``EPOCH``
     - RO
     - bits 7:0, current epoch (1 to 255); reset 1
   * - 0x04C
     - ``EXCEPTION_HOLD``
     - RW
     - bits 15:0, pairs for which a key sent to the exception queue stays in the filter (0 holds no key); reset 1024.
       A new value applies to keys held from then on.
   * - 0x050
     - ``ERROR_CORRECTED``
     - RO
     - last corrected error seen by a lookup: bit 31 valid, 13:12 pipe, 11:10 way, 8:0 index
   * - 0x054
     - ``ERROR_UNCORRECTABLE``
     - RO
     - last uncorrectable error seen by a lookup, same fields
   * - 0x060
     - ``TABLE_WRITES``
     - RO
     - match-table writes made in update slots (control plane, insertion and aging)
   * - 0x064
     - ``INSERTIONS``
     - RO
     - entries written by hardware insertion
   * - 0x068
     - ``MISS_DROPS``
     - RO
     - miss reports dropped because the pipe's miss buffer was full
   * - 0x06C
     - ``INSERT_DROPS``
     - RO
     - winning misses not inserted while insertion is enabled: key already pending or recently written, report too
       old, filter full, an uncorrectable row read, or dropped at the write grant
   * - 0x070
     - ``EXCEPTIONS``
     - RO
     - records put in the exception queue
   * - 0x074
     - ``EXCEPTION_DROPS``
     - RO
     - records dropped because the exception queue was full
   * - 0x078
     - ``AGING_DELETES``
     - RO
     - entries deleted by aging
   * - 0x07C
     - ``ERRORS``
     - RO
     - bits 15:0 corrected errors, bits 31:16 uncorrectable errors seen by lookups, one for each row read with an
       error (each saturates)

Counters are 32 bits, wrap, and clear only on ``rst_n``.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - opcode
     - command
     - effect
   * - 1
     - write match
     - writes ``WDATA`` bits 106:0 with bits 119:107 zero and computed check bits to way, index in all four pipes
   * - 2
     - conditional write match
     - reads the row from pipe 0, then writes as opcode 1 only if the row read had no uncorrectable error and was empty
       (valid bit 0 after correction) or held the same key, and no table write reached that row between the read and
       the write; otherwise sets "refused". The read sets the error bits.
   * - 3
     - raw write match
     - writes all 128 bits of ``WDATA`` as given, check bits included, so that errors can be injected
   * - 4
     - read match
     - reads way, index from the given pipe into ``RDATA`` (corrected data bits 119:0, stored check bits 127:120) and
       sets the error bits; after an uncorrectable error the data bits are as stored
   * - 5
     - write action
     - writes ``WDATA`` bits 63:0 to action index in all four pipes
   * - 6
     - read action
     - reads action index from the given pipe into ``RDATA`` bits 63:0
   * - 7
     - write hash secret
     - writes ``WDATA`` bits 103:0 as the given way's secret in all four pipes
   * - 8
     - write default
     - writes ``WDATA0`` to the default table row of the VF
   * - 9
     - read default
     - reads the VF's default row into ``RDATA0``

Every table write by a command also writes the entry's age stamp: 0 if the entry is sticky or not valid (for a raw
write, from the valid and sticky bits as written), else the current epoch. A write command (opcodes 1, 3, 5 and 7)
taken at the ``clk_cfg`` edge that ends the lookup slot of pair *n* is a table write of pair *n + 3*. Software deletes
an entry by writing it with valid 0.

Resets
------

``rst_n`` is the block reset. It is sampled by a register at every ``clk`` edge, and takes effect at the first edge that
samples it low (edge *E*). A transfer taken at *E* on any port is discarded. From the cycle after *E*, ``req<p>_ready``,
``res<p>_valid``, ``exq_valid`` and ``cfg_phase`` are low and ``clk_cfg`` stops. Every register of the ``clk`` domain
takes its reset value at *E + 1*. The ``clk_cfg`` domain is held in reset until two ``clk_cfg`` rising edges after the
block reset ends.
The minimum length of ``rst_n`` is 4 ``clk`` cycles.

``cfg_rst_n`` resets only the ``clk_cfg`` domain: the AXI4-Lite slave, the staging and configuration registers, and
``COMMAND_STATUS``. Its minimum length is 2 ``clk_cfg`` cycles. A command already taken by the ``clk`` domain completes,
and its result is lost: ``COMMAND_STATUS`` bits 1 to 4 read 0, busy stays set until the command completes, ``COMMAND``
writes are ignored until then, and ``RDATA`` keeps its value. Lookups, insertion and aging go on, with the
configuration registers at their reset values from the first ``clk_cfg`` edge that samples ``cfg_rst_n`` low. The
first AXI4-Lite transfer after ``cfg_rst_n`` alone is taken at the ``clk_cfg`` edge after the first one that samples
it high.

After ``rst_n`` is released, the block writes zero to every row of every macro. ``req<p>_ready`` first rises in a lookup
slot at most 300 cycles after the release, and ``STATUS`` bit 0 is set from then on. Counting from the first ``clk`` edge *R* that samples ``rst_n`` high, ``clk_cfg`` rises at *R + 1*, *R + 3*, *R + 5* and
so on. The ``clk_cfg`` domain is cleared at *R + 1* and *R + 3* and leaves reset at *R + 4*. ``cfg_phase`` is low in the
cycle that ends at *R + 1* and first high in the cycle that ends at *R + 3*, so the master can launch at *R + 3* and the
first AXI4-Lite transfer is taken at *R + 5*. While the block is in reset, ``clk_cfg`` is stopped and the AXI4-Lite
outputs keep their last values, which the master does not sample because ``cfg_phase`` is low. ``exq_valid`` stays low until a record is queued.

Ordering rules
--------------

A *table write* is any write of a match entry, action entry or hash secret in an update slot. The outcomes below hold
where two requests meet on one entry or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - lookup and match-table write on one row
     - the lookup accepted in pair *n* sees every match write of pair *n* and earlier, and none of pair *n + 1* or later
   * - lookup and action-table write on one row
     - the lookup accepted in pair *n* reads the action table in pair *n + 4*, so it sees every action write of pair
       *n + 3* and earlier
   * - lookup and hash secret write
     - the lookup accepted in pair *n* hashes with the secrets written in pair *n* and earlier, because a secret is
       loaded at the end of the lookup slot of its pair
   * - two misses of one key, same or different pipes
     - only the first to win miss arbitration is inserted; the others are dropped while it is pending or for 16 pairs
       after its write
   * - two keys whose misses pick one free row
     - the first picked reserves the row, so the second takes its next free way or goes to the exception queue
   * - control-plane write (plain or conditional) and a pending insertion of the same key or row
     - the control-plane write takes the slot, and the insertion is dropped at its grant; its key leaves the filter, so a
       later miss retries
   * - conditional write and any table write to its row between its read and its write
     - the conditional write is refused
   * - control-plane write of a key that hardware inserted earlier in another way
     - both copies stay and the lowest way wins; after every successful write, software must read the key's other
       candidate rows and delete any other copy with a conditional write of that key with valid 0, which succeeds only
       while the row still holds the key
   * - aging delete and a hit or a table write on its entry
     - the delete is dropped if a hit report or write on its entry arrives after the scanner read the entry's activity
       bit and before the update slot that the delete is granted; one arriving in that slot or later does not stop it
   * - VF default write and a pending insertion of that VF
     - the insertion takes the default row as read at its pick; entries already written keep their pointer
   * - hash secret write with traffic running
     - entries written under the old secret are not moved, so software must rewrite the table
   * - insertion still waiting for its grant 16 pairs after its lookup read the table
     - dropped and counted in ``INSERT_DROPS``; its key leaves the filter
   * - full miss buffer
     - the newer miss report is dropped and counted in ``MISS_DROPS``. The buffers also stay full while insertions wait
       for update slots that commands take.
   * - full filter
     - the oldest key held for the exception queue is evicted; if none is held, the miss is dropped and counted
   * - four hit reports in one pair
     - all are recorded in the activity map
   * - full exception queue
     - the record is dropped and counted in ``EXCEPTION_DROPS``, and the key stays in the filter
   * - miss arbitration
     - among the pipes whose miss buffer is full, the lowest pipe number that is not masked wins. A pipe is masked
       while another pipe whose miss buffer is full has not won since this pipe's last win, and no pipe is masked
       after ``rst_n`` (the hierarchical common bus paper, section 3.2).
   * - update slot arbitration
     - a control-plane command first, then an insertion, then an aging delete

Errors
------

A lookup that reads a row with a single-bit error uses the corrected entry and sets the result's corrected bit. A row
with an uncorrectable error never matches and sets the result's uncorrectable bit. The top records the pipe, way and index
of the last error of each kind in ``ERROR_CORRECTED`` and ``ERROR_UNCORRECTABLE``. The stored row is not repaired by the
hardware. A miss whose lookup read an uncorrectable row is never inserted, because the row may hold the key in the other
three replicas. Software repairs the row by reading it from another pipe and writing it again.
