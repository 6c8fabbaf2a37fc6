"""Names of input files in the headers of generated files, relative to a checkout or a named folder."""

import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# An absolute path inside a header line, after a space or an opening parenthesis
ABSOLUTE = re.compile(r"(?<=[\s(])/[^\s,()]+")


class PathError(Exception):
    pass


def folder_option(text):
    """NAME=DIR of --folder"""
    name, equals, folder = text.partition("=")
    if not equals or not re.fullmatch(r"[\w.-]+", name) or name in (".", "..") or not folder:
        raise ValueError(f"'{text}' is not NAME=DIR")
    return name, folder


class Namer:
    """A path inside a named folder is written NAME/..., one inside a checkout relative to it. The
    build folder of this checkout is named build unless --folder build=DIR says otherwise. Both the
    path as given and its target through links are tried, so a build folder linked elsewhere still
    reads as build/..."""

    def __init__(self, folders=(), checkouts=()):
        named = dict(folders)
        named.setdefault("build", os.path.join(ROOT, "build"))
        self.anchors = [(name + "/", folder) for name, folder in named.items()]
        self.anchors += [("", folder) for folder in [*checkouts, ROOT]]

    def name(self, path):
        candidates = [os.path.abspath(path), os.path.realpath(path)]
        for prefix, folder in self.anchors:
            for base in (os.path.abspath(folder), os.path.realpath(folder)):
                for candidate in candidates:
                    if candidate.startswith(base.rstrip(os.sep) + os.sep):
                        return prefix + os.path.relpath(candidate, base)
                    if candidate == base:
                        return prefix.rstrip("/") or "the checkout"
        raise PathError(f"{path} lies outside the checkout and the build folder, so a generated header can't "
                        "name it; give its folder with --folder NAME=DIR, or its checkout with --checkout DIR")

    def names_in(self, text):
        """text with every absolute path in it replaced by its name"""
        return ABSOLUTE.sub(lambda match: self.name(match.group(0)), text)


def add_options(parser):
    parser.add_argument("--folder", action="append", default=[], type=folder_option, metavar="NAME=DIR",
                        help="name the paths inside DIR as NAME/... in headers (repeatable; build is the "
                             "checkout's build folder unless given)")
    parser.add_argument("--checkout", action="append", default=[], metavar="DIR",
                        help="another checkout whose paths a header names relative to it, such as the one "
                             "that a counts file was made in (repeatable)")


def namer_of(args):
    return Namer(args.folder, args.checkout)
