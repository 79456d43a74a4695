.. _ring-map:

Bodhran-MOW ring map
====================

Each Bodhran-MOW block is one node of the register ring, and its node number is the ``ring_id``
strap. A request carries an 8-bit word address and 32 bits of data, and every register is 32 bits
wide. The ring word, the node's behaviour and the outcome of each access are given in the
:ref:`interface specification <interface-ring>`. Every register lives in the core domain and is
reset by ``rst_n``. A ring reset alone leaves them unchanged.

Access types
------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - access
     - meaning
   * - RO
     - Read only. A write has no effect and is answered with error = 1.
   * - RW*
     - Read and write. A write is applied only while ``STATUS.idle`` is 1, otherwise it has no
       effect and is answered with error = 1. These registers steer the datapath.
   * - W1C
     - Sticky flag, set by its event and cleared by writing 1. A write to ``STATUS`` is always
       applied and answered with error = 0.

A write to ``BIN_STRIDE`` with a value outside its legal range has no effect and is answered with
error = 1. The range check is on the whole 32-bit value, so a write with any bit above [4:0] set is
refused. Unused bits read 0 and ignore writes. An access to an address that is not listed has no effect,
reads 0 and is answered with error = 1. Addresses 0x0E, 0x0F and 0x1B to 0xFF are unmapped.

Registers
---------

The testbench's ``ring_access`` run takes every address, access type and reset value from this
table and the `STATUS`_ table, so a change to either needs ``make cases``.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 14 46

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4D4F_0001
     - [31:0] block identifier and version
   * - 0x01
     - ``STATUS``
     - RO, W1C
     - 0x0000_0001
     - see `STATUS`_
   * - 0x02
     - ``PB_BASE_LO``
     - RW*
     - 0
     - [31:5] parameter buffer base, address bits 31:5. [4:0] read 0
   * - 0x03
     - ``PB_BASE_HI``
     - RW*
     - 0
     - [7:0] parameter buffer base, address bits 39:32
   * - 0x04
     - ``PB_LIMIT_LO``
     - RW*
     - 0xFFFF_FFE0
     - [31:5] parameter buffer limit, address bits 31:5. [4:0] read 0
   * - 0x05
     - ``PB_LIMIT_HI``
     - RW*
     - 0x0000_00FF
     - [7:0] parameter buffer limit, address bits 39:32
   * - 0x06
     - ``BIN_BASE_LO``
     - RW*
     - 0
     - [31:2] base of the bin lists, address bits 31:2. [1:0] read 0
   * - 0x07
     - ``BIN_BASE_HI``
     - RW*
     - 0
     - [7:0] base of the bin lists, address bits 39:32
   * - 0x08
     - ``BIN_STRIDE``
     - RW*
     - 0x0000_000C
     - [4:0] STRIDE_LOG2, the bin list stride in bytes as a power of two, legal 2 to 24
   * - 0x09
     - ``BIN_SIZE``
     - RW*
     - 0x0000_0055
     - [3:0] WL, bin width 2\ :sup:`WL` pixels. [7:4] HL, bin height 2\ :sup:`HL` pixels
   * - 0x0A
     - ``FRAME_ADDR_LO``
     - RW*
     - 0
     - [31:5] frame write-out address, bits 31:5. [4:0] read 0
   * - 0x0B
     - ``FRAME_ADDR_HI``
     - RW*
     - 0
     - [7:0] frame write-out address, bits 39:32
   * - 0x0C
     - ``REC_PTR_LO``
     - RO
     - 0
     - [31:0] running record pointer P, bits 31:0
   * - 0x0D
     - ``REC_PTR_HI``
     - RO
     - 0
     - [7:0] running record pointer P, bits 39:32
   * - 0x10
     - ``FRAME_COUNT``
     - RO
     - 0
     - frame write-outs completed
   * - 0x11
     - ``MESHLET_COUNT``
     - RO
     - 0
     - slots retired, one per credit
   * - 0x12
     - ``RECORD_COUNT``
     - RO
     - 0
     - records written
   * - 0x13
     - ``APPEND_COUNT``
     - RO
     - 0
     - appends written
   * - 0x14
     - ``RECORD_DROP_COUNT``
     - RO
     - 0
     - records dropped at the parameter buffer limit
   * - 0x15
     - ``APPEND_DROP_COUNT``
     - RO
     - 0
     - appends dropped at a bin's capacity
   * - 0x16
     - ``TRIANGLE_DROP_COUNT``
     - RO
     - 0
     - triangles dropped for an index at or above V
   * - 0x17
     - ``NAN_COUNT``
     - RO
     - 0
     - surviving vertices left out of a box for a NaN coordinate
   * - 0x18
     - ``MALFORMED_COUNT``
     - RO
     - 0
     - malformed packets
   * - 0x19
     - ``PACKET_DROP_COUNT``
     - RO
     - 0
     - packets dropped for an occupied slot
   * - 0x1A
     - ``AXI_ERROR_COUNT``
     - RO
     - 0
     - write responses other than OKAY

The counters at 0x10 to 0x1A are 32 bits wide and wrap. After reset the parameter buffer spans the
40-bit space except its last 32 bytes, the bin lists start at 0 with a stride of 4 KB (1,024 entries a bin), and the
bins are 32 x 32 pixels.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - bit
     - name
     - access
     - meaning
   * - [0]
     - ``idle``
     - RO
     - 1 when no slot is occupied, no frame write-out is in progress and no write response is
       outstanding
   * - [7:1]
     -
     -
     - read 0
   * - [15:8]
     - ``slot_occupied``
     - RO
     - bit 8+s is 1 while slot s is occupied
   * - [16]
     - ``frame_done``
     - W1C
     - a frame write-out has completed
   * - [17]
     - ``record_dropped``
     - W1C
     - a record was dropped at the parameter buffer limit
   * - [18]
     - ``append_dropped``
     - W1C
     - an append was dropped at a bin's capacity
   * - [19]
     - ``triangle_dropped``
     - W1C
     - a triangle was dropped for an index at or above V
   * - [20]
     - ``nan_vertex``
     - W1C
     - a surviving vertex was left out of a box for a NaN coordinate
   * - [21]
     - ``malformed_packet``
     - W1C
     - a malformed packet was received
   * - [22]
     - ``packet_dropped``
     - W1C
     - a packet to an occupied slot was dropped
   * - [23]
     - ``axi_error``
     - W1C
     - a write response other than OKAY was received
   * - [31:24]
     -
     -
     - read 0

Each sticky bit from 17 to 23 is set by the event that increments the counter of the same name.
An event in the same cycle as a write that clears its bit leaves the bit set.
