# Give the block's cell the sum of its cell areas, as the model writer does
/cell ("barbet_hdc")/,/area :/s/area : [0-9.]*;/area : 37928.747;/
