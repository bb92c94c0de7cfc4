localparam int FORWARD_FRAMES = 59;
localparam int INVERSE_FRAMES = 83;
