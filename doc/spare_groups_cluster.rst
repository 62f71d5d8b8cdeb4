.. Stands in until make spare-tables (doc/spare_groups.tcl) writes the table from build/cluster/final.odb.

The cluster's table is written from its final database of release 1.7, which no run has built yet.
