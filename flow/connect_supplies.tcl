# Buffers from placement repair come without supply connections; join them to the grid's nets.
global_connect
