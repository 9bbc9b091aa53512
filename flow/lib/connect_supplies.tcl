# Supply connections of new cells

# Join the supply pins of the buffers and resized cells that this stage added
global_connect
