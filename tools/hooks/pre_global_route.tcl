# layer range of the nets that keep out of the band over the tiles, which both routers and the repairs keep to
if {[info exists ::band_free_layers]} {
    set_net_routing -layers $::band_free_layers [band_free_nets]
}
