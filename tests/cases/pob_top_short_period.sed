s/^if {!\[info exists core_period\]} {set core_period 941}/set core_period 500/
