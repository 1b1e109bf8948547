raintree pad list
=================

The chip has 66 pads in one ring: 25 inputs (``sg13g2_IOPadIn``), 25 outputs (``sg13g2_IOPadOut16mA``) and 16 supply pads in eight pairs: the west edge has one ``VDD``/``VSS`` pair, the south edge one ``IOVDD``/``IOVSS`` pair, the east edge two core pairs and one I/O pair, and the north edge one core pair and two I/O pairs, so that no edge has more than 17 pads. Every pad cell has its own 70 um bond pad (``bondpad_70x70``), which is placed between the pad cell and the die edge, centred on the cell. The list below is written from a final database by ``scripts/pad_list.py``, and it is the pad list that is handed over with the GDS.

Pad list
--------

The committed list comes from the top's final database of run R15 (``build/raintree/final/6_final.odb``, ``make signoff`` at commit 20b5617, flow of commit 13d15a8, RTL of commit 8bc46f4, the same layout as run R14), whose die is 2,570.4 um square. The first line of the file names its source. Release 1.1 (run R18) rebuilt the top but kept the pads and the ring: its pad list, written by ``scripts/pad_list.py`` to a scratch file, equals the committed one line for line apart from the source line, so the list and the bond diagram were not regenerated. Release 1.2 (run R20) patched the top by a functional ECO that keeps every port, pin and pad, and the pad list written from its patched database (``make pad-list PAD_RUN='run R20'`` in the release checkout, then reverted there) again equals the committed one line for line apart from the source line, so neither was regenerated.

.. csv-table::
   :file: pads.csv
   :header-rows: 2

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``edge``, ``order``
     - die edge, and place along it counted from 1: the south and north edges from west to east, the west and east edges from south to north, as ``flow/raintree/pads.txt`` lists them
   * - ``pad``, ``cell``
     - pad cell instance and its master
   * - ``signal``
     - the port on the pad pin, or the supply of a supply pad
   * - ``direction``
     - ``input`` or ``output`` for a signal pad, ``power`` or ``ground`` for a supply pad
   * - ``drive_mA``
     - rated current of an output pad, the ``drive_current`` of its pad pin in the kit's Liberty file; ``none`` for inputs and supplies
   * - ``domain``, ``supply``
     - supply of the pad pin: ``I/O`` with ``IOVDD/IOVSS`` for every signal pad, ``core`` or ``I/O`` with the pad's own supply for a supply pad
   * - ``pad_x_um``, ``pad_y_um``
     - centre of the pad cell, in um from the die's lower left corner
   * - ``bond_x_um``, ``bond_y_um``
     - centre of its bond pad, on the same axes

The Liberty file relates only the pad pin of a signal pad to ``iovdd`` and ``iovss``. Its core-side pin (``p2c`` of an input, ``c2p`` of an output) is on ``vdd`` and ``vss``, so every signal pad draws on both domains.

Note that the supply pads' bond pads are on the ring nets that the floorplan's abutment step makes, whose ports are named ``IO_CORNER_NORTH_WEST_INST.vdd_RING`` and so on, and not on the core nets ``VDD`` and ``VSS``. The list therefore names a supply pad by the supply of its pad pin in the Liberty file.

Regenerating the list
---------------------

Run the script on the final database of the top from the top of the checkout, and give the run and commit that made the database, so that the first line of the file names them::

    make pad-list PAD_DB=build/raintree/final/6_final.odb PAD_RUN='run R11, flow of commit 1234567'

This is the same as::

    scripts/pad_list.py build/raintree/final/6_final.odb --output doc/pads.csv --run 'run R11, flow of commit 1234567'

The script also reads a DEF, with ``--lef`` naming the technology LEF first and then the pad and bond pad LEFs. It writes the file only when every check below passes. Otherwise it prints a ``FAIL`` line for each fault, writes nothing and exits with 1. It exits with 2 when the database or the Liberty file cannot be read, or when a pad cell is missing from the Liberty file.

* The ring holds exactly 66 pad cells (corner and filler cells are not counted).
* The pad pin of every signal pad carries exactly one port, with the pad's direction.
* The pad pin of every supply pad is on a net with a port.
* Every pad has one bond pad on its pad pin's net that touches it, and every bond pad belongs to a pad.
* No two pad cells overlap, and no two bond pads overlap.

After the list is regenerated, regenerate the bond diagram from it (see the raintree bond diagram).

Tests
-----

``make pad-list-test`` runs the script on the rings in ``tests/cases/pad_list``, which ``tests/cases/pad_list/make_cases.py`` writes from ``flow/raintree/pads.txt``. Each test expects the exit status and the line that names the fault.

.. list-table::
   :header-rows: 1

   * - Case
     - Ring
     - Expected
   * - ``ring.def``
     - all 66 pads, 100 um apart on a 2,800 um die
     - exit 0, 66 pads written
   * - ``missing.def``
     - without the ``adc_data[11]`` pad and its bond pad
     - exit 1, ``65 pads, expected 66``
   * - ``unbonded.def``
     - without the bond pad of ``cmd_clk``
     - exit 1, 0 bond pads on ``u_pad_cmd_clk``
   * - ``no_port.def``
     - without the port ``rst_n``
     - exit 1, no port on ``u_pad_rst_n``
   * - ``overlap.def``
     - ``res_data[1]`` moved 40 um onto ``res_data[0]``
     - exit 1, the two pads and the two bond pads overlap

All five pass.
