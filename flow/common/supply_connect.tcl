# buffers from repair and the clock tree come without supply connections
global_connect
