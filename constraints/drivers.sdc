# Barbet-HDC port drivers

# Drive every input, clocks too
# The timing views for chip integration are written without this file, because a driver on the clock port would be counted into every arc of those views.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
