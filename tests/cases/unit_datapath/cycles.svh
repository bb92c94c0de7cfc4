// Written by tb/unit/datapath_vectors.py
localparam int CYCLES = 1687;
localparam int EXPECTED_BOUNDARIES = 54;
localparam int EXPECTED_REALIGNMENTS = 3;
localparam int EXPECTED_OVERFLOWS = 16;
localparam int EXPECTED_SHORT_BLOCKS = 2;
