set pte_revision b0
set pte_mode func
source [file join [file dirname [info script]] pte.sdc]
