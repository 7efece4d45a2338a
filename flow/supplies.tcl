# Buffers and resized cells added by placement come without supply connections.
global_connect
