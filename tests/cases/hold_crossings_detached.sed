# The first hold buffer that the nets name loses its input, as an open left by an ECO would leave it
0,/ ( hold[0-9]* A )/s/ ( hold[0-9]* A )//
