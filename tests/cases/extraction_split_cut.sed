/^end$/d
