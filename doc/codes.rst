Codes
=====

The engine uses three error-correcting codes and one CRC. The RTL, the
reference model and the unit tests follow the definitions here bit for bit.

Store words: DEC-TED BCH
------------------------

The field is GF(2^7) with the primitive polynomial ``p(x) = x^7 + x^3 + 1``
and ``alpha`` a root of it. The generator polynomial is the product of the
minimal polynomials of ``alpha`` and ``alpha^3``:

``g(x) = (x^7 + x^3 + 1)(x^7 + x^3 + x^2 + x + 1) = x^14 + x^9 + x^8 + x^6 + x^5 + x^4 + x^2 + x + 1``
(``0x4377``).

The code is the length-127 binary BCH code shortened to 78 bits, with an
overall parity bit added (79 bits, minimum distance 6). It is systematic:

- data bit ``i`` (0 to 63) of the 64-bit word is the coefficient of ``x^(14+i)``;
- check bits 13:0 are ``r(x) = d(x) x^14 mod g(x)``, check bit ``j`` being the
  coefficient of ``x^j``;
- check bit 14 is the XOR of all 64 data bits and check bits 13:0.

The check macro stores check bits 14:0 in bits 14:0 and 0 in bit 15.

Decoding computes ``S1 = c(alpha)`` and ``S3 = c(alpha^3)`` over the 78 BCH
bits, and the parity ``P`` over all 79 bits. With ``T = S3 + S1^3``:

.. list-table::
   :header-rows: 1

   * - ``S1``, ``S3``
     - ``P``
     - result
   * - both 0
     - 0
     - no error
   * - both 0
     - 1
     - bit 14 alone is wrong: corrected, one error
   * - ``S1 != 0``, ``T = 0``
     - 1
     - one error at the position ``i`` with ``alpha^i = S1``: corrected, one error
   * - ``S1 != 0``, ``T = 0``
     - 0
     - one error at ``alpha^i = S1`` and one in bit 14: corrected, two errors
   * - ``S1 != 0``, ``T != 0``
     - 0
     - two errors at the two positions whose ``X = alpha^-i`` solve ``S1 + S1^2 X + T X^2 = 0``: corrected, two errors
   * - any other case, or a position outside 0 to 77, or fewer roots than errors
     -
     - uncorrectable

Every triple error is reported uncorrectable.

Index words and log entries: SEC-DED
-------------------------------------

Both are Hsiao codes. For ``K`` data bits and ``R`` check bits, the column of
data bit ``i`` in the parity-check matrix is the ``i``-th ``R``-bit vector of
odd weight of at least 3, in order of weight and then of value. The column of
check bit ``j`` is the unit vector with bit ``j`` set. Check bit ``j`` is the
XOR of the data bits whose column has bit ``j`` set.

- Index word: ``K = 56``, ``R = 8`` (all 56 vectors of weight 3). The 64-bit
  macro word is ``{check[7:0], data[55:0]}``.
- Log entry: ``K = 41``, ``R = 7`` (the 35 of weight 3, then the first 6 of
  weight 5). The data is ``{tag[8:0], sample[31:0]}`` and the 48-bit entry
  is ``{check[6:0], tag[8:0], sample[31:0]}``: the sample macro holds bits
  31:0 and the tag macro bits 47:32.

A zero syndrome means no error; a syndrome equal to one column flips that bit
(one error, corrected); any other syndrome is uncorrectable.

Segment CRC
-----------

Each segment record holds the CRC-32 of IEEE 802.3 (reflected, polynomial
``0x04C11DB7``, initial value and final XOR ``0xFFFFFFFF``) over the segment's
256 bytes: its 32 words in address order, each word least significant byte
first. This is the value that zlib's ``crc32`` gives for those bytes.

Index records
-------------

Each epoch's index holds 17 records of 56 data bits:

.. list-table::
   :header-rows: 1

   * - address
     - record
     - data bits
   * - 0
     - header
     - 8:0 log start pointer, 24:9 epoch sequence number, 25 not-replayable mark, 55:26 zero
   * - ``1 + 8 lane + segment``
     - segment record
     - 31:0 CRC-32, 34:32 segment, 35 lane, 51:36 epoch sequence number, 55:52 zero
