// Written by tb/unit/fft_vectors.py
localparam int FORWARD_FRAMES = 59;
localparam int INVERSE_FRAMES = 83;
