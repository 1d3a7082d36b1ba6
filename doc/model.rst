Reference model
===============

The reference model is a Python description of how one engine decodes a codeword. It follows the rules of *Fennimore-PCD*, section *Decoding*, bit for bit, and the packet and register formats of *Interface*. You use it to compute the expected egress packets of a codeword, and to check a single unit such as the Chase decision against its own model function.

The model decodes pass by pass. It has no notion of cycles, so it cannot tell you when a packet leaves, only which packets a codeword makes and what they contain. It needs Python 3.11 and nothing beyond the standard library.

Using the model
---------------

Put the ``model`` directory on the module path and import ``pcd_model``, which gives every public name of the four modules:

.. code-block:: python

   import random
   import sys

   sys.path.insert(0, "model")
   import pcd_model

   rng = random.Random(1)
   array = pcd_model.encode_array(pcd_model.random_payload(rng))
   events = pcd_model.decode(array, [], pcd_model.Config())
   assert events[0]["status"] == 0
   assert events[0]["payload"] == pcd_model.payload_bits(array)

``decode`` runs the load pass and the hard passes. A codeword that fails them gives a resend (status 3) when you pass ``cap_allows=False``, and a retry request (status 2) otherwise. Each retry request takes the next plane from the list you pass, merges it and runs a Chase round. The events end with status 0 when the codeword converges, with status 1 once a round fails with six planes merged, or with the last retry request when the list runs out.

Every event is a dictionary that describes one egress packet of the codeword:

.. list-table::
   :header-rows: 1

   * - Key
     - Contents
   * - ``status``
     - status code of the header
   * - ``passes``
     - load, hard and Chase passes run so far, limited to 15 as in the header
   * - ``planes``
     - retry planes merged so far, limited to 7
   * - ``payload``
     - 14,400 payload bits for status 0 and 1, else ``None``

The output pass is not counted in ``passes``. A clean page converges in its load pass and reports one pass.

To follow a codeword step by step, for example to compare the hard-decision plane with an engine's memory after each pass, build a ``Codeword`` and call its pass methods yourself.

API
---

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Module
     - Name
     - Returns or holds
   * - ``gf``
     - ``POLY``, ``EXP``, ``LOG``
     - 0x89, alpha^i for i = 0..126, and its inverse
   * - ``gf``
     - ``loc(position)``, ``position_of(syndrome)``
     - locator (0 for position 127), position (127 for syndrome 0)
   * - ``gf``
     - ``mul(a, b)``
     - product in GF(2^7)
   * - ``code``
     - ``row_syndrome(bits)``
     - ``(S, P)`` of 128 bits
   * - ``code``
     - ``encode_row(payload)``, ``encode_array(payload)``
     - codeword of 120 bits, 128 x 128 array of a 120 x 120 payload
   * - ``code``
     - ``payload_bits(array)``, ``random_payload(rng)``
     - 14,400 bits in egress order, random 120 x 120 payload
   * - ``decoder``
     - ``hard_row(bits)``
     - ``(kind, new_bits, flips)``, kind ``'clean'``, ``'corrected'`` or ``'failing'``
   * - ``decoder``
     - ``chase_costs(bits, zones, table, scale, fallback, column_clean)``
     - the 128 flip costs of a row
   * - ``decoder``
     - ``least_reliable(costs)``
     - q0 to q4
   * - ``decoder``
     - ``chase_patterns(least, syndrome, parity)``
     - flips of the 16 test patterns, ``None`` for an invalid one
   * - ``decoder``
     - ``chase_row(bits, zones, syndrome, parity, table, scale, fallback, column_clean)``
     - ``(corrected, new_bits, flips)`` with flips sorted
   * - ``decoder``
     - ``Config``, ``reset_zone_table(reads)``
     - registers at their reset values, the reset table for n reads
   * - ``decoder``
     - ``Codeword(page, config)``
     - one resident codeword, below
   * - ``decoder``
     - ``decode(page, planes, config, cap_allows=True)``
     - list of events
   * - ``packets``
     - ``ingress_header(tag, kind)``, ``parse_ingress_header(value)``
     - 128-bit header, ``(tag, type)``
   * - ``packets``
     - ``page_read_beats(tag, array)``, ``retry_plane_beats(tag, plane)``
     - 129 beats as ``(value, last)``
   * - ``packets``
     - ``config_beats(tag, writes)``
     - header and one beat per ``(address, data)`` write
   * - ``packets``
     - ``egress_header(tag, status, passes, planes, reason, source)``, ``parse_egress_header(value)``
     - 256-bit header, dictionary of its fields
   * - ``packets``
     - ``payload_beats(bits)``, ``payload_from_beats(beats)``
     - 57 beats of 256 bits, 14,400 bits

``Config`` has the fields ``zone_tables`` (7 x 8, the table for n reads at index n - 1), ``scale`` and ``fallback`` (8 each), ``hard_limit``, ``chase_limit``, ``wait_limit`` and ``cap``. ``write(address, data)`` applies one configuration write, and ``writes()`` gives the writes that load the whole configuration. The two limits hold the value in effect, so a written 0 reads back as 1.

``Codeword`` copies the configuration it is given, as an engine does when it accepts a page read:

.. list-table::
   :header-rows: 1

   * - Member
     - Contents
   * - ``load_pass()``, ``hard_pass()``, ``chase_pass(i)``
     - run one pass (i counts from 0 in each round), return ``converged``
   * - ``merge(plane)``
     - add a retry plane into the zone counts
   * - ``output_rows()``, ``payload()``
     - the array and the payload of the output pass
   * - ``hard``, ``zones``
     - 128 x 128 hard decisions and zone counts
   * - ``column_state``
     - frozen ``(S, P)`` of each column after the last pass
   * - ``failing_rows``
     - rows failing in the last pass
   * - ``reads``, ``planes_merged``, ``passes``, ``converged``
     - n, retry planes, passes run, convergence after the last pass

Note that a Chase pass never leaves a row failing. A row with parity 0 always has a valid single-flip pattern, and a row with parity 1 is decoded as in a hard pass, so only the column state can keep a Chase pass from converging.

Left out
--------

The model describes one engine's decoding and the packet formats. It does not model the spine: port flow control, allocation, the tag table, the cap on held engines (you give its answer as ``cap_allows``), wait timers and status 4, dropped packets with status 5, the source field and the reason codes. A retry plane that arrives during the hard passes or in the middle of a Chase pass can be modelled only with ``Codeword``, because ``decode`` merges planes only in answer to retry requests. Configuration timing and reset are not modelled either.

Tests
-----

Run the model's own tests from the repository root::

   python3 model/test_model.py

Each test prints a line as it finishes, and the run ends with a line ``N passed, N failed``. The exit code is non-zero when any test fails. The run takes a few seconds. One decode takes about 20 ms for a codeword that its hard passes correct, and about 0.4 s in the worst case of 28 passes with every row decoded by Chase.
